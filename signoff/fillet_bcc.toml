include = "signoff/fillet_bcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fillet_bcc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fillet_bcc/base/6_final.odb"
gds = "build/flow/results/asap7/fillet_bcc/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# each asynchronous input of the specification
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass through two-stage synchronizers"

# the reset pins in shift mode: scan_mode takes each pin past its own synchronizer, straight to the
# other domain's crossing reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_xrst.u_core_to_smp.meta"]
modes = ["shift"]
reason = "with scan_mode high the core reset pin reaches the sample domain's crossing reset synchronizer, a two-stage synchronizer, without the core's own (Specification, Clocks, modes and resets)"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_xrst.u_smp_to_core.meta"]
modes = ["shift"]
reason = "with scan_mode high the sample reset pin reaches the core domain's crossing reset synchronizer, a two-stage synchronizer, without the sample domain's own (Specification, Clocks, modes and resets)"

# the crossing resets: each domain's synchronized reset holds the other side of the crossings
[[crossing]]
scheme = "reset"
from = ["u_core_rst.u_sync.q", "u_smp_rst.u_sync.q"]
modes = ["func"]
reason = "each side of a crossing is held in reset by the other side's reset synchronized into it (Specification, Clocks)"

# the record and configuration handshakes: request, acknowledge and the held run bit
[[crossing]]
scheme = "synchroniser"
from = ["u_beam_cdc.ack", "u_beam_cdc.req", "u_cfg_cdc.run_held", "u_cfg_cdc.s_run"]
reason = "handshake control bits, each through a two-stage synchronizer (Specification, Clocks)"

# the data that the handshakes carry, held stable while the synchronized control bit changes
[[crossing]]
scheme = "qualified"
from = ["u_beam_cdc.rec_yq", "u_beam_cdc.rec_yi", "u_beam_cdc.rec_ppeak", "u_beam_cdc.rec_id", "u_beam_cdc.rec_noise", "u_beam_cdc.rec_flags*", "u_beam_cdc.rec_seq"]
reason = "beam record held in the sample domain and taken in the core domain under the gate that the synchronized request opens (Specification, Clocks)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_id", "u_cfg_cdc.held_seed", "u_cfg_cdc.held_beams"]
reason = "sweep identifier and settings held in the core domain and taken in the sample domain under the gate that the synchronized run bit opens (Specification, Clocks)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# registers that synthesis removes or merges legitimately, for the comparison with the RTL
[[retimed]]
registers = ["u_pkt_tx.queue_header*[48]", "u_pkt_tx.queue_header*[50]", "u_pkt_tx.queue_header*[54]", "u_pkt_tx.queue_header*[55]", "u_pkt_tx.queue_header*[58]", "u_pkt_tx.queue_header*[59]", "u_pkt_tx.queue_header*[60]", "u_pkt_tx.queue_header*[61]", "u_pkt_tx.queue_header*[63]"]
reason = "the response header's top 16 bits are always the marker, so synthesis replaces the queue bits that hold its ones by constants"

[[retimed]]
registers = ["u_corr.history[2]", "u_corr.history[5]", "u_corr.history[11]", "u_corr.history[17]"]
reason = "the valid bits of the first two probe line entries are constant ones and the later ones equal others, so synthesis removes or merges them"

[[retimed]]
registers = ["u_lane_array.u_solve.u_rsqrt.b_sum_3[0]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[1]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[2]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[3]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[4]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[5]", "u_lane_array.u_solve.u_rsqrt.b_sum_3[6]", "u_lane_array.u_solve.u_rsqrt.rm_sum_6[0]", "u_lane_array.u_solve.u_rsqrt.rm_sum_6[1]", "u_lane_array.u_solve.red_sum_i[0]", "u_lane_array.u_solve.red_sum_q[0]"]
reason = "low carry-save sum bits that are constant or equal to others, so synthesis removes or merges them"
