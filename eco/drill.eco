# Drill of the metal-only ECO stage
#
# Change list format, one operation a line, '#' to the end of a line is a comment:
#
#   nets COUNT             number of nets whose connections change, checked by the stage
#   new NET                create a net for the connections below
#   release INSTANCE/PIN   take a pin off its net, a spare input off its tie
#   connect INSTANCE/PIN NET
#                          put a free pin (released, or a spare output) on an existing
#                          or new net
#   tie INSTANCE/PIN low|high
#                          move an unused spare input to its cluster's low tie
#                          (spare_<column>_<row>_lo) or high tie (spare_<column>_<row>_hi)
#
# Names are those of the routed database, with plain brackets. Operations run in
# order. The stage refuses any other operation, a pin left open, a net with no
# driver, two drivers or no load, and a net count other than COUNT.
#
# The drill leaves the function unchanged. It puts the inverter pair of cluster
# spare_52_7, at the register unit on clk_core, between the interrupt enable bit
# u_regs.irq_enable[0] (net _00126_) and its two functional loads, the interrupt
# gate _44775_ and the read-data inverter _45499_. The scan input of irq_core stays
# on _00126_, so the chain is not delayed. The bit is written by the register
# unit and read on clk_core alone, about 2 um from the cluster, with 532.6 ps of
# setup slack at SS and 54.4 ps of hold slack at FF on its functional paths in
# the routed release 2.1 layout (the flow's own timing of 6_final.spef), so the
# pair's delay costs nothing. It also moves input B of the unused NAND2 nand0 to
# the high tie.
#
# Nets: _00126_, spare_52_7_lo, spare_52_7_hi and the two new nets.
nets 5

# Inverter pair
new eco_drill_irq_enable_inverted
new eco_drill_irq_enable
release spare_52_7_inv0/A
connect spare_52_7_inv0/A _00126_
connect spare_52_7_inv0/Y eco_drill_irq_enable_inverted
release spare_52_7_inv1/A
connect spare_52_7_inv1/A eco_drill_irq_enable_inverted
connect spare_52_7_inv1/Y eco_drill_irq_enable

# Functional loads of the enable bit
release _44775_/B2
connect _44775_/B2 eco_drill_irq_enable
release _45499_/A
connect _45499_/A eco_drill_irq_enable

# High tie
tie spare_52_7_nand0/B high
