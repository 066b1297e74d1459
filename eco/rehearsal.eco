# Rehearsal of a branch on a long existing net
#
# The format is that of the drill's change list (nets, new, release, connect,
# tie), with names of the routed database and plain brackets.
#
# The rehearsal leaves the function unchanged. The block-done flag of the
# residual port (u_resid_out.block_done, inverted at QN as _06443_) reaches the
# register unit through the repair inverters rebuffer631 and rebuffer3458. The
# last stretch, net net3118 from rebuffer3458 (x 95.5 um) to the full adders
# _78660_ and _78665_ and the inverter rebuffer3459 near x 50 um, is about
# 49 um long and passes within a few micrometres of cluster spare_52_7. Input A
# of the unused NAND2 nand0 of that cluster leaves the low tie and joins
# net3118, so the net gains one load and keeps its wire. Input B stays low, so
# the NAND2 output holds high and toggles never, and it drives nothing. The
# cluster's AOI22, OAI22 and flops, which release 2.2 needs, are not used.
#
# Nets: net3118 and spare_52_7_lo.
nets 2

release spare_52_7_nand0/A
connect spare_52_7_nand0/A net3118
