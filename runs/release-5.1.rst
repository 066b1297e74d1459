Release 5.1
===========

Release 5.1 holds the three products of release 5.0 with their documents
corrected: the interface's latency of ``irq``, the cycle of a block's end,
the ports around a core reset, the handshake of both streams, the errors of
a header with ``coef_last`` inside an open block and clocks outside reset
(Chenab-ITX interface, sections Ports, Register map, BLOCK_DONE on drain,
Where requests meet and Resets; Chenab-ITX specification, section Logic on
the spares; the verification notes, section ERR_BLOCK). The RTL, testbench,
constraints, layout scripts and sign-off files are those of release 5.0, so
the three layouts are too. The release rests on commit d81449a.

In a clean clone of d81449a beside the project's lock, with ``build/`` linked
under ``/var/cache`` and 8 threads, ``make signoff SIGNOFF_ARGS=--release``
(run release-5.1) synthesized the RTL twice, laid out the three products,
streamed their GDS files and ran the three sign-off runs one after the
other, each followed by its own checks. After each product's run, ``make
handoff-product``, ``make handoff-check-bad-product`` and ``make
own-checks-bad`` ran for that product on 4 threads, beside the next
product's run, and ``make handoff`` then checked the three sets again.

Verdict
-------

The run took 241 min in all. The three sign-off runs, each timed by
``scripts/run_measured.sh``, ended so::

    signoff run chenab_itx_g12: 6067 s (101 min), exit 0, peak memory in use 32.6 GiB, 0.4 GiB before the run
    signoff run chenab_itx_g12_compact: 3043 s (50 min), exit 0, peak memory in use 13.8 GiB, 1.1 GiB before the run
    signoff run chenab_itx_g12_m256: 4274 s (71 min), exit 0, peak memory in use 16.9 GiB, 1.1 GiB before the run

The peak counts everything in use on the machine, sampled every five
seconds. The runs ended::

    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS chenab_itx_g12_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS chenab_itx_g12_m256: 31 passed; not applicable: antenna, rebuilt, levels

with goals 9 of 9, 8 of 8 and 9 of 9, faults 18 of 18, 1 of 1 and 4 of 4,
and record 20 of 20 in each. Nothing is pending.

Equal to the releases before
----------------------------

* The drop-in's final DEF, netlist and GDS equal release 3.0's (``make
  release-compare``, 3 of 3), and its LEF equals release 1.0's (SHA-256
  a074d51d...).
* The compact derivative's final DEF, netlist and GDS equal release 4.0's
  (``make release-compare``, 3 of 3). Its GDS, LEF, netlist, SPEF and five
  Liberty views have the SHA-256 sums that Release 4.0, section Hand-off,
  lists.
* The memory derivative's eleven views (GDS, LEF, netlist, SPEF, five
  Liberty views and two SDC files) have the SHA-256 sums that Release 5.0,
  section Hand-off, lists, so its layout is release 5.0's. Its goals read
  release-5.0's figures: die 14,782 um2, standard cells 18.335 mW, the
  block 51.507 mW and drop 1.7233%.
* Every own check of the three products passed after its run, and the
  drop-in and the memory derivative ran the lockstep comparison with release
  2.2 on their RTL, 12 of 12 runs each.

Hand-off and bad inputs
-----------------------

``make handoff-product`` wrote and checked the views of each product, the
drop-in's GDS and LEF with the SHA-256 sums of release 3.0
(21e4cf0a... and a074d51d...). ``make handoff-check-bad-product`` passed 40,
51 and 51 cases (drop-in, compact, memory derivative), each broken input
failing as it must and the unbroken report passing. ``make own-checks-bad``
saw 23, 24 and 23 cases fail, 0 missed. ``make handoff`` afterwards found
every view in place and passed the three sets.

Not run or open
---------------

The items open in release 5.0 stay open (Release 5.0, section Not run or
open). The register bridge's step in which the fabric side sees the
acknowledge "two or three fabric cycles later" (Chenab-ITX specification,
section Register bridge) goes through a synchronizer like the one of ``irq``
and was not checked against the design in this release.
