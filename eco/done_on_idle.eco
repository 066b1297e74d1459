# DONE_ON_IDLE on the spare cells of the register unit
#
# Change list of release 2.2 for the metal-only ECO stage, in the syntax of
# eco/drill.eco, on the routed release 2.1 layout. The patched synthesis
# (make eco2-difference) changes three endpoints, the D inputs of
# u_regs.irq_status[0], u_regs.core_rsp_rdata[1] and u_regs.core_rsp_rdata[8],
# and adds three registers. The nets of the routed design that this list reads
# were found by their function signatures and proved by the solver
# (build/eco2/difference/found.txt):
#
#   _43869_ / _43868_   write of CTRL, and its complement
#   _08460_             write data bit 1
#   net1758             core reset, active high
#   _07735_             read select of CTRL, inverted
#   _07766_             read select of ID
#   _07708_             STATUS.BUSY, inverted
#   net3119             ev_block_done
#
# The register unit's read value of bit 1 (_07745_ into rdata[1]'s gate) is
# low for a CTRL read, and that of bit 8 (_07871_) is low for an ID read, so
# each new term is added with an XOR gate.
#
# The write mux is the OAI22 of spare_42_6 rather than its AOI22: a first route to
# the AOI22 left an end-of-line fault on M2 between the nets of its B pins.
#
# The reset is taken from net1758 rather than from net1634, the first inverter
# after the port buffer: a trial with net1634 left the reset port's hold to
# dff0 at +6.1 ps at FF, the thinnest path of the block.
#
# Cluster spare_42_6, clocked by clknet_leaf_93 as ctrl_bit_depth:
#   dff0   done_on_idle          D = !reset & (write ? wdata[1] : done_on_idle)
#   dff1   done_on_idle_delayed  D = done_on_idle
#   inv0   done_on_idle from dff0's QN
#   oai0   inverted next value while not in reset, !((!write | wdata[1]) & (write | done_on_idle))
#   nor0   reset term, from a late branch of the reset buffers
#   nor1   CTRL read of bit 1 (select & done_on_idle)
#   xor0   read value of bit 1
# Cluster spare_52_7, clocked by clknet_leaf_102 as irq_status[0]:
#   dff0   busy_previous         D = STATUS.BUSY
#   inv0   STATUS.BUSY from _07708_
#   nor0   done_on_idle_delayed & busy_previous
#   aoi0   inverted event: (delayed & previous & !busy) | (!done_on_idle & ev_block_done)
#   inv1   event, to both ev_block_done inputs of irq_status[0]'s gate _45491_
#   xor0   read value of bit 8 (ID version 3)
nets 25

# New nets
new eco2_done_on_idle
new eco2_ctrl_next_inverted
new eco2_done_on_idle_next
new eco2_ctrl_read_1
new eco2_read_value_1
new eco2_busy
new eco2_delayed_and_previous
new eco2_block_done_event_inverted
new eco2_block_done_event
new eco2_read_value_8

# DONE_ON_IDLE and its write
release spare_42_6_inv0/A
connect spare_42_6_inv0/A scan_link_1_541
connect spare_42_6_inv0/Y eco2_done_on_idle
release spare_42_6_oai0/A1
connect spare_42_6_oai0/A1 _43868_
release spare_42_6_oai0/A2
connect spare_42_6_oai0/A2 _08460_
release spare_42_6_oai0/B1
connect spare_42_6_oai0/B1 _43869_
release spare_42_6_oai0/B2
connect spare_42_6_oai0/B2 eco2_done_on_idle
connect spare_42_6_oai0/Y eco2_ctrl_next_inverted
release spare_42_6_nor0/A
connect spare_42_6_nor0/A eco2_ctrl_next_inverted
release spare_42_6_nor0/B
connect spare_42_6_nor0/B net1758
connect spare_42_6_nor0/Y eco2_done_on_idle_next
release spare_42_6_dff0/D
connect spare_42_6_dff0/D eco2_done_on_idle_next

# Delayed copy
release spare_42_6_dff1/D
connect spare_42_6_dff1/D eco2_done_on_idle

# CTRL read of bit 1
release spare_42_6_nor1/A
connect spare_42_6_nor1/A _07735_
release spare_42_6_nor1/B
connect spare_42_6_nor1/B scan_link_1_541
connect spare_42_6_nor1/Y eco2_ctrl_read_1
release spare_42_6_xor0/A
connect spare_42_6_xor0/A _07745_
release spare_42_6_xor0/B
connect spare_42_6_xor0/B eco2_ctrl_read_1
connect spare_42_6_xor0/Y eco2_read_value_1
release _44805_/A2
connect _44805_/A2 eco2_read_value_1
release _44805_/A3
connect _44805_/A3 eco2_read_value_1

# Previous BUSY
release spare_52_7_inv0/A
connect spare_52_7_inv0/A _07708_
connect spare_52_7_inv0/Y eco2_busy
release spare_52_7_dff0/D
connect spare_52_7_dff0/D eco2_busy

# BLOCK_DONE event
release spare_52_7_nor0/A
connect spare_52_7_nor0/A scan_link_1_542
release spare_52_7_nor0/B
connect spare_52_7_nor0/B scan_link_1_388
connect spare_52_7_nor0/Y eco2_delayed_and_previous
release spare_52_7_aoi0/A1
connect spare_52_7_aoi0/A1 eco2_delayed_and_previous
release spare_52_7_aoi0/A2
connect spare_52_7_aoi0/A2 _07708_
release spare_52_7_aoi0/B1
connect spare_52_7_aoi0/B1 scan_link_1_541
release spare_52_7_aoi0/B2
connect spare_52_7_aoi0/B2 net3119
connect spare_52_7_aoi0/Y eco2_block_done_event_inverted
release spare_52_7_inv1/A
connect spare_52_7_inv1/A eco2_block_done_event_inverted
connect spare_52_7_inv1/Y eco2_block_done_event
release _45491_/A1
connect _45491_/A1 eco2_block_done_event
release _45491_/B1
connect _45491_/B1 eco2_block_done_event

# ID version 3
release spare_52_7_xor0/A
connect spare_52_7_xor0/A _07871_
release spare_52_7_xor0/B
connect spare_52_7_xor0/B _07766_
connect spare_52_7_xor0/Y eco2_read_value_8
release _44920_/A1
connect _44920_/A1 eco2_read_value_8
