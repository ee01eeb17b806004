include = "signoff/katsura_siso_hs.limits.toml"
design = "hs/design.json"
patience = 4

[files]
synth = "build/katsura_siso_hs/synth/katsura_siso.v"
def = "build/katsura_siso_hs/final/katsura_siso.def"
gds = "build/katsura_siso_hs/final/katsura_siso.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The clamp register's paths are ordinary single-cycle paths here, so the
# modes take none of the first ECO's clamp constraints.
[[mode]]
name = "func"
sdc = ["constraints/hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hs_capture.sdc"]

# BIST handshake between clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_tap.bist_done_ack"]
reason = "The run request and the result acknowledge are four-phase levels from tck, each taken into clk by a two-flop siso_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.request_ack", "u_bist_ctrl.done_req"]
reason = "The request acknowledge and the result request are four-phase levels from clk, each taken into tck by a two-flop siso_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result"]
to = ["u_tap.bist_result_held"]
reason = "The result is loaded on the edge at which done_req rises and held until the acknowledge returns. The test access port loads it only once it sees the synchronized done_req"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "jtag_trst_n"]
to = ["u_reset_sync.stage", "u_tap.u_handshake_reset.stage"]
modes = ["func"]
reason = "Both resets assert at once and are released through a siso_reset_sync in the domain that they reset"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
modes = ["func"]
reason = "The test access port's own flops take TRST directly, as IEEE 1149.1 has it, so that the port follows TMS from the first TCK edge. The tester releases TRST with TCK stopped or TMS high"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In scan test rst_n goes straight to every flop past the reset synchronizers, and the tester changes it only while clk is stopped"

# Scan
# No chain of release 4.0's layout ends in a test access port register, so
# scan_out takes no tck register in functional use and needs no entry here.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched in the layout flow after synthesis, and scan_en is low in functional use"

# The kit's extra rules run on one core and take over an hour on this die,
# so they are left out as at a release of a block over 10,000 cells.
[decks]
extra_rules = false

# Synthesis rebuilds the LLR clamp of the combine, so its output registers
# and the saturation flags before them have no one-to-one counterpart in the
# netlist. The equivalence checker proves the synthesized, placed and routed
# netlists equal to the RTL with registers unpaired (make equiv, make
# equiv-layout).
[[retimed]]
registers = ["engines[0].u_engine.u_combine.out_llr", "engines[0].u_engine.u_combine.stage4_saturate",
             "engines[0].u_engine.u_combine.stage4_unopposed", "engines[0].u_engine.u_combine.stage5_unopposed",
             "engines[1].u_engine.u_combine.out_llr", "engines[1].u_engine.u_combine.stage4_saturate",
             "engines[1].u_engine.u_combine.stage4_unopposed", "engines[1].u_engine.u_combine.stage5_unopposed",
             "u_output.out_llr", "out_llr"]
reason = "Releases 3.0 and 4.0 keep release 2.0's combine and output stage unchanged. The per-bit registers of the combine's last stages are unpacked arrays of three, whose elements 0 and 2 synthesis names the other way round from the RTL reader here (element 1 and every packed bit pair up), so the LLRs 0 and 2 of each lane land on each other's lane register bits. Unpaired, they rest on the random runs; the equivalence checker proves the netlists equal to the RTL, and the synthesized next state of stage4_unopposed equals the RTL's for all 16 label combinations"
