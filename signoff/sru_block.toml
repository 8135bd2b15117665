[vars]
final = "build/sru/6_final"

[files]
synth = "build/sru/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each brought into its own domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request"]
reason = "the four-phase handshake of the crossing: request and acknowledge each enter the other domain through two flops"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n_sync", "core_rst_n_sync"]
reason = "each domain's synchronized reset enters the other domain as a reset flag through two flops"

[[crossing]]
scheme = "qualified"
from = ["req_addr", "req_strb", "req_wdata", "req_write"]
reason = "request payload, held while the request is up; the core side takes it only on the pulse that the synchronized request gives"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_error", "u_apb_regs.xfer_rdata"]
reason = "acknowledge payload (read data and error), held while the acknowledge is up; the APB side takes it only when the synchronized acknowledge rises"

[[allow]]
what = "constant_output"
names = ["out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]", "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 31:28 of each output slot are zero by the interface manual"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a word, so the byte address bits are ignored"
