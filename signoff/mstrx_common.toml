# MODES
[[mode]]
name = "func"
sdc = ["constraints/mstrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mstrx_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the synthesized netlist has none"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n", "out_rst_n"]
reason = "each reset pin is asserted at any time and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream*.u_fifo.u_write.data_gray", "u_stream*.u_fifo.u_write.mark_gray", "u_stream*.u_fifo.u_read.leave_gray", "u_stream*.u_fifo.u_read.mark_read_gray"]
reason = "Gray-coded FIFO and mark queue pointers, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.link_state", "u_reset.out_state", "u_reset.link_ack", "u_reset.out_ack"]
reason = "each domain's reset state and the echo that ends the other domain's flush are single levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream*.u_extract.msa_toggle", "u_cfg.access_request", "u_cfg_link.access_acknowledge"]
reason = "the MSA toggle and the configuration request and acknowledge qualify held data"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream*.u_pack.discarding"]
reason = "a stream's discard state is a level that the read side uses only to stop counting underruns, to hold between lines and to let a cut line's words leave"

[[crossing]]
scheme = "qualified"
from = ["u_stream*.u_extract.held_q"]
reason = "MSA values are held in the link domain and taken when the synchronized MSA toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_stream*.u_fifo.u_marks.g_entry[*].entry"]
reason = "a mark queue entry and its mark pointer change at the same link edge, and the read side takes the entry only after the pointer has passed two synchronizer stages and its binary register, over a path bounded to one output period"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.access_address", "u_cfg.access_write", "u_cfg.access_write_data"]
reason = "the output side holds a request's address and data while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.access_read_data"]
reason = "the link side holds read data while the synchronized acknowledge is up"

# ALLOWANCES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the link domain to the output domain; each opens while its launching clock is low, so the next domain's edge never races the launch"
