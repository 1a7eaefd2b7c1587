include = ["signoff/disparity_estimator.limits.toml", "signoff/disparity_estimator.power.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/disparity_estimator/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/disparity_estimator/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/disparity_estimator/$variant/6_final.gds"

# Hand-off views, committed from make views and rebuilt by every full run
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Transition limit of both modes' SDC, derived in the physical plan
[timing]
max_slew_ns = 0.64

[[mode]]
name = "func"
sdc = ["flow/disparity_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/disparity_estimator_shift.sdc"]

# Scan flops replace the plain ones after the floorplan and the chains are stitched after global
# placement, so the synthesized netlist has the scan ports tied off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are layout steps of the flow"

# Structure
[[allow]]
what = "constant_output"
names = ["record_data[12]", "record_data[13]", "record_data[14]", "record_data[15]"]
reason = "bits 15..12 of a record are zero by the record format"

[[allow]]
what = "unread_input"
names = ["temporal_data[9]", "temporal_data[10]", "temporal_data[11]", "temporal_data[12]", "temporal_data[13]", "temporal_data[14]", "temporal_data[15]"]
reason = "the block reads bits 8..0 of a temporal record (disparity and offset) by specification"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request_q", "u_apb.config_ack_q", "u_apb.fetch_request_q", "u_apb.status_request_q", "u_apb.status_ack_q"]
reason = "request and acknowledge of the two four-phase handshakes and the pixel side's fetch, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_width_q", "u_apb.snapshot_height_q", "u_apb.snapshot_penalty_q", "u_apb.snapshot_update_q", "u_apb.snapshot_seed_q", "u_apb.snapshot_tag_q"]
reason = "configuration snapshot, held while the request is high and copied by the pixel side when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_snapshot_frames_q", "u_apb.status_snapshot_tag_q", "u_apb.status_snapshot_effect_q"]
reason = "status snapshot, held while the status request is high and copied by the APB side (and compared for the frame interrupt) when its synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and the resets are held inactive by the tester"

# Power at the workload's activity, 10% under release 1.2's 64.94 mW
[[goal]]
figure = "power_mw"
max = 58.4
