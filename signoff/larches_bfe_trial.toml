include = "signoff/larches_bfe.limits.toml"
design = "build/eco/revision_3/larches_bfe.json"

# revision 3, made in metal on release 3.0's layout
[files]
synth = "build/trial/synth/larches_bfe.v"
def = "build/flow/trial.def"
gds = "build/flow/trial.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/larches_bfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larches_bfe_shift.sdc"]

# memories, with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, chains are stitched by location after global placement and again along the leaf clock nets after the clock tree"

# scan ports in functional mode, held to the sample-bus budget so that the chain ends stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
to = ["u_resets.u_clk_compute.chain_n_q", "u_resets.u_fabric_compute.chain_n_q", "u_resets.u_clk_fabric.chain_n_q", "u_resets.u_fabric_fabric.chain_n_q", "u_resets.u_fabric_compute.running_q", "u_resets.u_fabric_fabric.running_q"]
modes = ["func"]
reason = "both reset pins are asynchronous; each reaches only the asynchronous-assert synchronizer chains of its two destinations and the running flag of its fabric_clk synchronizer, and test_mode = 0 cuts the bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_request_fifo.read_gray_q", "u_control.u_request_fifo.write_gray_q", "u_control.u_response_fifo.read_gray_q", "u_control.u_response_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step, three stages into clk and two into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_fabric_compute.running_q", "u_resets.u_fabric_fabric.running_q"]
reason = "the running flags of the fabric_clk reset synchronizers, levels cleared by their pins and set once the fabric logic runs, through three stages into clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_request_fifo.words_q", "u_control.u_response_fifo.words_q"]
to = ["u_control.u_request_fifo.read_data_q", "u_control.u_response_fifo.read_data_q"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"
