ECO 1: ERR_BLOCK on the routed release 1.0 layout
=================================================

Release 1.1 adds the first-error capture register ERR_BLOCK and moves the ID
version to 2. The change was made as an ECO on the routed database of release
1.0, with ``make eco-route`` on 8 threads. The RTL change is
``eco/rtl.patch``, applied to a copy of the sources in ``build/eco1/src`` and
synthesized there with the release's script. The figures below come from the
stage logs, the clock report and the sign-off run eco1-signoff of the
configuration ``chenab_itx-eco1``.

Start
-----

``make eco-start`` rebuilt the 1.0 layout from the tree and compared it with
the list of the release record before anything was changed::

    release hashes: chenab_itx.v equals the release (build/flow/6_final.v, 801b0047dd6073e3)
    release hashes: chenab_itx.spef equals the release (build/flow/6_final.spef, 7ad8a3fa8c49164a)
    release hashes: chenab_itx.lef equals the release (build/eco1/start/chenab_itx.lef, a074d51dc5eda91f)
    PASS release hashes: 3 files equal runs/release-1.0.rst

``make eco-start-bad`` gives the same check a list with the SPEF hash changed,
and it fails.

Difference
----------

The first difference compared the release's synthesized netlist with the
patched one gate by gate, and called 6,013 of 6,593 endpoints changed, because
synthesis had rebuilt the whole block differently around a change of one unit.
The comparison is now by function. ``scripts/eco_difference.py`` gives every
net of the routed 1.0 netlist and of the patched synthesis a signature of
65,536 random patterns, with registers, SRAM outputs and ports as the shared
inputs and ``scan_en`` held low, and compares each register, clock-gate, SRAM
and output endpoint. Equal signatures are then proved by the Z3 solver where
it decides within 300 ms::

    eco difference: 7272 endpoints, 33 added, 0 removed, 27 changed
    eco difference: 6749 unchanged endpoints proved, 0 found changed, 463 undecided in 300 ms each
    eco difference: 26 reuses not proved, collecting again
    eco difference: 2 reuses not proved, collecting again
    eco difference: 33 new registers, 253 new gates, 202 old nets reused

The 27 changed endpoints are 26 bits of ``u_regs.core_rsp_rdata`` and
``u_regs.core_rsp_error``. The 463 undecided endpoints are the lanes'
product and sum registers (462) and one input-buffer register, whose cones
hold the multipliers. The count depends on the solver's time-outs: the run in
a clean clone left 462 undecided, and its patch and layout came out byte for
byte the same. They rest on the signatures, and the equivalence checks
of the final netlist stand behind them.

The new cones reuse nets of the routed design wherever one carries the wanted
function. Two faults in that step were found by sign-off's equiv check and are
fixed:

* Reuse by the release's synthesized netlist. The first patch looked up each
  reused net by the name and driver it had in the synthesized netlist. Repair
  in the release flow had rebuffered ``_44710_`` with an inverter pair, so
  the net ``_08007_`` carried the complement of its synthesized function, and
  30 registers came out wrong::

      FAIL  equiv        5 of 6 items passed, 108 s
              fail registers: 30 of 6559 registers' next states differ from the synthesised netlist

  The difference now reads the routed netlist itself (``build/flow/6_final.v``).
* Signatures alone. Two nets that differ only when a long carry and a clear
  meet in one cycle had equal signatures, and 17 registers came out wrong.
  Every reuse is now proved, and a candidate the solver does not prove equal
  is dropped (28 were).

Patch, placement, clock and scan
--------------------------------

``flow/eco_patch.tcl`` reads the routed 1.0 database, takes the fill out and
then, all by query of the database and the patch:

* creates the 33 new registers as scan flops (``SDFHx1``) and the 253 gates,
* connects the 27 changed endpoints to their new cones, keeping the registers
  in place, and removes the 96 cells that then drove nothing,
* places each new cell at the middle of the pins it joins and legalizes it
  with every release cell locked,
* hangs each new flop on the nearest clock leaf that drives registers of its
  own unit, at most 4 new sinks a leaf (11 leaves took them),
* joins each new flop to the chain of its own clock right after the nearest
  chain flop, taking that flop's scan enable, and writes the chain list anew
  (chain 1 grew from 806 to 838 flops, chain 2 from 808 to 809),
* repairs the new paths with the release cells held at their sizes and
  locked (78 buffers), and names every new cell with the prefix ``eco1_``,
* takes the wires off every net whose pins changed or moved (703 nets), and
  routes them again globally.

The release's detailed-route and final scripts then routed the touched nets,
filled the rows and wrote the final files. Detailed routing took 4 s and ended
with no violation.

An early run let the repair move four release cells by one or two sites,
because the repair legalizes its buffers itself. The release cells are now
locked during the repair as well, and none moves.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - goal
   * - cells added
     - 363
     - at most 400
   * - cells removed
     - 96
     - at most 150
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 838
     - at most 1,000

The frozen check keeps ports, placement, pins, pin order, outline and the
clock tree, and the wires, vias and fill of M8, V8 and M9. Its ``except``
names the new registers by their stems and the 96 removed cells by name, and
``make eco-except`` checks that list against what the ECO removed and added.

Timing
------

.. list-table:: Worst slack (ps), functional mode
   :header-rows: 1

   * - corner
     - 1.0, sign-off (release-1.0)
     - ECO, final stage
     - ECO, sign-off (eco1-signoff)
   * - SS setup
     - 23.4
     - 17.1
     - 23.6
   * - SS hold
     - 28.4
     - 29.0
     - 28.3
   * - TT setup / hold
     - 188.8 / 18.0
     - 188.9 / 18.4
     - 188.6 / 18.0
   * - FF setup / hold
     - 257.3 / 9.2
     - 259.5 / 8.7
     - 257.2 / 9.3

Shift-mode hold at FF is 8.5 ps in both. The clock report of the patched
layout gives the same core-clock insertion and skew as the release (233.5 ps
latest arrival at SS, 33.4 ps of skew), within the specification's 350 and
80 ps, and sign-off's clock check reads 15.5 ps of skew and 36.9 ps of clock
slew at TT (33.0 in 1.0), within its 60 ps.

The new paths are deep. An end error comes from the framing comparisons of
the input buffer and then enables 26 capture registers, and before repair the
worst such path missed by 242 ps on placement estimates. The repair buffered
it, and after routing the worst setup path of the block is again in the lanes.

Picture
-------

.. image:: pictures/chenab_itx_eco1_cells.png

The new cells (red) sit in the register unit at the south edge, with a few
near the input buffer on the west edge, whose framing signals they read, and
near the bank channels.

Not checked or open
-------------------

* 463 unchanged endpoints in the lanes rest on random signatures in the
  difference step. Sign-off's equiv and rtl checks and the equivalence checker
  prove the final netlist equal to the patched synthesis and RTL.
* The difference step handles no removed register and no input port read by a
  new cone, and stops on either. This ECO needed neither.
