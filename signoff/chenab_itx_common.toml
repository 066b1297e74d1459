# Chenab-ITX sign-off settings shared by every layout of the block

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after global placement"

# The locked limits give the scan ports a budget in shift mode only. In
# functional mode they are held to the core stream's budget, which also
# covers chain 8 on the fabric clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register bridge between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge", "u_reg_bridge.request", "u_regs.irq_core"]
reason = "the four-phase request and acknowledge, and the interrupt level, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_bridge.core_in_reset"]
reason = "the core reset status, a core flop set while rst_core_n is low, reaches the fabric side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_wdata", "u_reg_bridge.request_index", "u_reg_bridge.request_write"]
reason = "the request fields load only while the request and the synchronized acknowledge are low, and the core reads them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_rdata", "u_reg_bridge.response_error"]
reason = "the response loads only on a new request, before the acknowledge rises, and the fabric reads it only after its synchronized acknowledge has risen"

# Inputs that carry nothing the block uses
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
         "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bursts are taken as single transfers and protection is ignored, SEQ and NONSEQ are alike to the slave, and no register has a writable bit above bit 3"
