include = "signoff/sstb_a0.limits.toml"
design = "design.json"
# the constraint audit of this flat design ran past three times its time-out on a loaded machine (run so-b0-final-3)
patience = 6

[files]
synth = "build/sstb_a0/synth.v"
def = "build/sstb_a0/final.def"
gds = "build/sstb_a0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the reset synchronizers for a scan flop after the floorplan and stitches the eight chains after placement; the RTL holds the scan ports with their outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_request", "u_control.config_acknowledge", "u_control.snapshot_request", "u_control.snapshot_acknowledge"]
modes = ["func"]
reason = "the request and acknowledge levels of the configuration transfer (hclk to clk) and the counter snapshot (clk to hclk), each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_block_size", "u_control.held_partition_blocks", "u_control.held_restart_interval", "u_control.held_bits_per_key"]
modes = ["func"]
reason = "the hclk side holds the configuration while its request and the synchronized acknowledge differ, and the core copies it only when the synchronized request differs from its acknowledge; the key capacity is derived from the held bits per key before the copy"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_file_count", "u_control.held_block_count", "u_control.held_key_count", "u_control.held_drop_count", "u_control.held_stall_cycles", "u_control.held_out_bytes", "u_control.held_file_open", "u_control.held_interrupts", "u_control.held_core_reset"]
modes = ["func"]
reason = "the core holds the counter snapshot, its interrupt event toggles and its core reset bit while the snapshot request and the synchronized acknowledge differ, and the fabric side copies them only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.first_stage", "u_reset.second_stage", "u_control.u_core_reset_sync.first_stage", "u_control.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset into clk, and the core's reset state into hclk, each through a synchronizer that asserts at once and releases after two edges"

# hresetn is timed on hclk, so the check follows it through logic but not past the synchronizer's flops; it
# reaches the clocked view's first stage where synthesis builds the test-mode bypass with a term of hresetn
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control.u_fabric_reset_sync.first_stage", "u_control.u_fabric_reset_sync.second_stage",
    "u_control.u_fabric_reset_clocked_sync.first_stage"]
modes = ["func"]
reason = "the fabric's reset state into clk, through a synchronizer that asserts at once and releases after two edges. Its output asserts asynchronously to clk and reaches only the first stage of the clocked view (u_fabric_reset_clocked_sync), two more flops from which the logic of clk takes the fabric reset on clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_control.u_reset_clocked_sync.first_stage", "u_control.u_core_reset_clocked_sync.first_stage"]
modes = ["func"]
reason = "the core reset after the reset synchronizer of each domain, through two more flops on clk and on hclk, so that the logic that keeps its state through a core reset sees it assert and release on clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["open_files", "u_intake.*", "u_assembler.*", "u_filter.*", "u_index.*", "u_writer.*",
    "u_control.file_count", "u_control.block_count", "u_control.key_count", "u_control.drop_count",
    "u_control.out_bytes", "u_control.stall_cycles", "u_control.u_file_count_gate.*", "u_control.u_block_count_gate.*",
    "u_control.u_key_count_gate.*", "u_control.u_drop_count_gate.*", "u_control.u_out_bytes_gate.*",
    "u_control.u_stall_cycles_gate.*", "u_control.block_done_event", "u_control.key_event", "u_control.out_bytes_event",
    "u_control.stall_event", "u_control.cfg_block_size", "u_control.cfg_partition_blocks",
    "u_control.cfg_restart_interval", "u_control.cfg_bits_per_key", "u_control.key_capacity", "u_control.cfg_loaded",
    "u_control.u_config_core_gate.*"]
modes = ["func"]
reason = "the synchronizer's output asserts with rst_n at once and is the synchronous reset of the core's registers, of the counters and of the core's copy of the configuration, with their clock gates, and the gate of rec_ready and out_valid; its assertion is asynchronous to clk by design, and it lasts at least the reset's minimum length, so each of these registers sees it at several edges, while its release is synchronous. None of them holds state that survives a core reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_control.config_request", "u_control.snapshot_acknowledge", "u_control.copy_valid"]
modes = ["func"]
reason = "the fabric side's view of the core reset asserts at once. It clears the transfer levels while hresetn is low, and the interrupt baseline also in the two cycles after hresetn rises, which covers every edge at which the core, through its clocked views of both resets, clears its own levels and toggles in a reset of both domains. Where a core reset meets the end of that window and only one side clears a level, the receiver of that transfer follows the change, copying at most the configuration last sent, and the next snapshot sets a new interrupt baseline"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_control.held_core_reset"]
modes = ["func"]
reason = "the counter snapshot records the core reset as it asserts, so that the fabric side takes no counters that the reset may have cleared in part; counters taken at the reset's first edge are still whole, so either value is right there, and the bit is read as held data two fabric edges later at the earliest"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the control port takes every transfer whose htrans[1] is set; NONSEQ and SEQ are handled alike and htrans[0] alone tells them apart"

[[coverage.exclude]]
module = "record_intake"
text = ["if (s1_final) begin"]
reason = "s1_final is low only in the first pass of a two-start beat, which only RECORD_LANES = 1 takes in two passes. With two lanes head_two is constant 0, so every pass is final"

[[coverage.exclude]]
module = "block_assembler"
text = ["end else if (back_advance && s5_valid && s5_open[b]) begin"]
reason = "a block opens only for an accepted record whose start lies inside the slot, and its header bytes are kept in place, so the opened buffer always loads bytes in the same slot"

[[coverage.exclude]]
module = "index_builder"
text = ["slot_state <= head_partition_close ? SLOT_TOP_LOW : SLOT_CLOSE;"]
reason = "an empty slot is a file that closes without a block, and the assembler sends done_partition_close low with every done_empty event"

[[coverage.exclude]]
module = "index_builder"
text = ["if (job_partition_slots == 8'd0) begin"]
reason = "a partition job comes only from a slot that passed SLOT_HIGH, which counts it, because empty slots never close a partition"

[[coverage.exclude]]
module = "index_builder"
text = ["else if (head_file_close) begin"]
reason = "every block that closes its file also closes its partition (lane_step and the assembler's file-end close set both), so SLOT_HIGH never sees a file close alone"

# the outline at RTL freeze (commit 77a24bf): a die of 435.888 x 218.16 um; the area goal is in the limits, and
# the L inside the die is 82,552 um2 (specification, section Floorplan)
[[goal]]
figure = "die_width_um"
max = 435.888

[[goal]]
figure = "die_height_um"
max = 218.16

[power]
# feed points at the chip's M8 straps, 21.6 um apart for each rail
# generated by flow/feed_points.py from the routed DEF; do not edit
sources.VDD = [
    ["M7", 2.928, 5.400],
    ["M7", 2.928, 27.000],
    ["M7", 2.928, 48.600],
    ["M7", 2.928, 70.200],
    ["M7", 2.928, 91.800],
    ["M7", 2.928, 113.400],
    ["M7", 13.728, 5.400],
    ["M7", 13.728, 27.000],
    ["M7", 13.728, 48.600],
    ["M7", 13.728, 70.200],
    ["M7", 13.728, 91.800],
    ["M7", 13.728, 113.400],
    ["M7", 24.528, 5.400],
    ["M7", 24.528, 27.000],
    ["M7", 24.528, 48.600],
    ["M7", 24.528, 70.200],
    ["M7", 24.528, 91.800],
    ["M7", 24.528, 113.400],
    ["M7", 35.328, 5.400],
    ["M7", 35.328, 27.000],
    ["M7", 35.328, 48.600],
    ["M7", 35.328, 70.200],
    ["M7", 35.328, 91.800],
    ["M7", 35.328, 113.400],
    ["M7", 46.128, 5.400],
    ["M7", 46.128, 27.000],
    ["M7", 46.128, 48.600],
    ["M7", 46.128, 70.200],
    ["M7", 46.128, 91.800],
    ["M7", 46.128, 113.400],
    ["M7", 56.928, 5.400],
    ["M7", 56.928, 27.000],
    ["M7", 56.928, 48.600],
    ["M7", 56.928, 70.200],
    ["M7", 56.928, 91.800],
    ["M7", 56.928, 113.400],
    ["M7", 67.728, 5.400],
    ["M7", 67.728, 27.000],
    ["M7", 67.728, 48.600],
    ["M7", 67.728, 70.200],
    ["M7", 67.728, 91.800],
    ["M7", 67.728, 113.400],
    ["M7", 78.528, 5.400],
    ["M7", 78.528, 27.000],
    ["M7", 78.528, 48.600],
    ["M7", 78.528, 70.200],
    ["M7", 78.528, 91.800],
    ["M7", 78.528, 113.400],
    ["M7", 89.328, 5.400],
    ["M7", 89.328, 27.000],
    ["M7", 89.328, 48.600],
    ["M7", 89.328, 70.200],
    ["M7", 89.328, 91.800],
    ["M7", 89.328, 113.400],
    ["M7", 100.128, 5.400],
    ["M7", 100.128, 27.000],
    ["M7", 100.128, 48.600],
    ["M7", 100.128, 70.200],
    ["M7", 100.128, 91.800],
    ["M7", 100.128, 113.400],
    ["M7", 110.928, 5.400],
    ["M7", 110.928, 27.000],
    ["M7", 110.928, 48.600],
    ["M7", 110.928, 70.200],
    ["M7", 110.928, 91.800],
    ["M7", 110.928, 113.400],
    ["M7", 121.728, 5.400],
    ["M7", 121.728, 27.000],
    ["M7", 121.728, 48.600],
    ["M7", 121.728, 70.200],
    ["M7", 121.728, 91.800],
    ["M7", 121.728, 113.400],
    ["M7", 132.528, 5.400],
    ["M7", 132.528, 27.000],
    ["M7", 132.528, 48.600],
    ["M7", 132.528, 70.200],
    ["M7", 132.528, 91.800],
    ["M7", 132.528, 113.400],
    ["M7", 143.328, 5.400],
    ["M7", 143.328, 27.000],
    ["M7", 143.328, 48.600],
    ["M7", 143.328, 70.200],
    ["M7", 143.328, 91.800],
    ["M7", 143.328, 113.400],
    ["M7", 154.128, 5.400],
    ["M7", 154.128, 27.000],
    ["M7", 154.128, 48.600],
    ["M7", 154.128, 70.200],
    ["M7", 154.128, 91.800],
    ["M7", 154.128, 113.400],
    ["M7", 154.128, 135.000],
    ["M7", 154.128, 156.600],
    ["M7", 154.128, 178.200],
    ["M7", 154.128, 199.800],
    ["M7", 164.928, 5.400],
    ["M7", 164.928, 27.000],
    ["M7", 164.928, 48.600],
    ["M7", 164.928, 70.200],
    ["M7", 164.928, 91.800],
    ["M7", 164.928, 113.400],
    ["M7", 164.928, 135.000],
    ["M7", 164.928, 156.600],
    ["M7", 164.928, 178.200],
    ["M7", 164.928, 199.800],
    ["M7", 175.728, 5.400],
    ["M7", 175.728, 27.000],
    ["M7", 175.728, 48.600],
    ["M7", 175.728, 70.200],
    ["M7", 175.728, 91.800],
    ["M7", 175.728, 113.400],
    ["M7", 175.728, 135.000],
    ["M7", 175.728, 156.600],
    ["M7", 175.728, 178.200],
    ["M7", 175.728, 199.800],
    ["M7", 186.528, 5.400],
    ["M7", 186.528, 27.000],
    ["M7", 186.528, 48.600],
    ["M7", 186.528, 70.200],
    ["M7", 186.528, 91.800],
    ["M7", 186.528, 113.400],
    ["M7", 186.528, 135.000],
    ["M7", 186.528, 156.600],
    ["M7", 186.528, 178.200],
    ["M7", 186.528, 199.800],
    ["M7", 197.328, 5.400],
    ["M7", 197.328, 27.000],
    ["M7", 197.328, 48.600],
    ["M7", 197.328, 70.200],
    ["M7", 197.328, 91.800],
    ["M7", 197.328, 113.400],
    ["M7", 197.328, 135.000],
    ["M7", 197.328, 156.600],
    ["M7", 197.328, 178.200],
    ["M7", 197.328, 199.800],
    ["M7", 208.128, 5.400],
    ["M7", 208.128, 27.000],
    ["M7", 208.128, 48.600],
    ["M7", 208.128, 70.200],
    ["M7", 208.128, 91.800],
    ["M7", 208.128, 113.400],
    ["M7", 208.128, 135.000],
    ["M7", 208.128, 156.600],
    ["M7", 208.128, 178.200],
    ["M7", 208.128, 199.800],
    ["M7", 218.928, 5.400],
    ["M7", 218.928, 27.000],
    ["M7", 218.928, 48.600],
    ["M7", 218.928, 70.200],
    ["M7", 218.928, 91.800],
    ["M7", 218.928, 113.400],
    ["M7", 218.928, 135.000],
    ["M7", 218.928, 156.600],
    ["M7", 218.928, 178.200],
    ["M7", 218.928, 199.800],
    ["M7", 229.728, 5.400],
    ["M7", 229.728, 27.000],
    ["M7", 229.728, 48.600],
    ["M7", 229.728, 70.200],
    ["M7", 229.728, 91.800],
    ["M7", 229.728, 113.400],
    ["M7", 229.728, 135.000],
    ["M7", 229.728, 156.600],
    ["M7", 229.728, 178.200],
    ["M7", 229.728, 199.800],
    ["M7", 240.528, 5.400],
    ["M7", 240.528, 27.000],
    ["M7", 240.528, 48.600],
    ["M7", 240.528, 70.200],
    ["M7", 240.528, 91.800],
    ["M7", 240.528, 113.400],
    ["M7", 240.528, 135.000],
    ["M7", 240.528, 156.600],
    ["M7", 240.528, 178.200],
    ["M7", 240.528, 199.800],
    ["M7", 251.328, 5.400],
    ["M7", 251.328, 27.000],
    ["M7", 251.328, 48.600],
    ["M7", 251.328, 70.200],
    ["M7", 251.328, 91.800],
    ["M7", 251.328, 113.400],
    ["M7", 251.328, 135.000],
    ["M7", 251.328, 156.600],
    ["M7", 251.328, 178.200],
    ["M7", 251.328, 199.800],
    ["M7", 262.128, 5.400],
    ["M7", 262.128, 27.000],
    ["M7", 262.128, 48.600],
    ["M7", 262.128, 70.200],
    ["M7", 262.128, 91.800],
    ["M7", 262.128, 113.400],
    ["M7", 262.128, 135.000],
    ["M7", 262.128, 156.600],
    ["M7", 262.128, 178.200],
    ["M7", 262.128, 199.800],
    ["M7", 272.928, 5.400],
    ["M7", 272.928, 27.000],
    ["M7", 272.928, 48.600],
    ["M7", 272.928, 70.200],
    ["M7", 272.928, 91.800],
    ["M7", 272.928, 113.400],
    ["M7", 272.928, 135.000],
    ["M7", 272.928, 156.600],
    ["M7", 272.928, 178.200],
    ["M7", 272.928, 199.800],
    ["M7", 283.728, 5.400],
    ["M7", 283.728, 27.000],
    ["M7", 283.728, 48.600],
    ["M7", 283.728, 70.200],
    ["M7", 283.728, 91.800],
    ["M7", 283.728, 113.400],
    ["M7", 283.728, 135.000],
    ["M7", 283.728, 156.600],
    ["M7", 283.728, 178.200],
    ["M7", 283.728, 199.800],
    ["M7", 294.528, 5.400],
    ["M7", 294.528, 27.000],
    ["M7", 294.528, 48.600],
    ["M7", 294.528, 70.200],
    ["M7", 294.528, 91.800],
    ["M7", 294.528, 113.400],
    ["M7", 294.528, 135.000],
    ["M7", 294.528, 156.600],
    ["M7", 294.528, 178.200],
    ["M7", 294.528, 199.800],
    ["M7", 305.328, 5.400],
    ["M7", 305.328, 27.000],
    ["M7", 305.328, 48.600],
    ["M7", 305.328, 70.200],
    ["M7", 305.328, 91.800],
    ["M7", 305.328, 113.400],
    ["M7", 305.328, 135.000],
    ["M7", 305.328, 156.600],
    ["M7", 305.328, 178.200],
    ["M7", 305.328, 199.800],
    ["M7", 316.128, 5.400],
    ["M7", 316.128, 27.000],
    ["M7", 316.128, 48.600],
    ["M7", 316.128, 70.200],
    ["M7", 316.128, 91.800],
    ["M7", 316.128, 113.400],
    ["M7", 316.128, 135.000],
    ["M7", 316.128, 156.600],
    ["M7", 316.128, 178.200],
    ["M7", 316.128, 199.800],
    ["M7", 326.928, 5.400],
    ["M7", 326.928, 27.000],
    ["M7", 326.928, 48.600],
    ["M7", 326.928, 70.200],
    ["M7", 326.928, 91.800],
    ["M7", 326.928, 113.400],
    ["M7", 326.928, 135.000],
    ["M7", 326.928, 156.600],
    ["M7", 326.928, 178.200],
    ["M7", 326.928, 199.800],
    ["M7", 337.728, 5.400],
    ["M7", 337.728, 27.000],
    ["M7", 337.728, 48.600],
    ["M7", 337.728, 70.200],
    ["M7", 337.728, 91.800],
    ["M7", 337.728, 113.400],
    ["M7", 337.728, 135.000],
    ["M7", 337.728, 156.600],
    ["M7", 337.728, 178.200],
    ["M7", 337.728, 199.800],
    ["M7", 348.528, 5.400],
    ["M7", 348.528, 27.000],
    ["M7", 348.528, 48.600],
    ["M7", 348.528, 70.200],
    ["M7", 348.528, 91.800],
    ["M7", 348.528, 113.400],
    ["M7", 348.528, 135.000],
    ["M7", 348.528, 156.600],
    ["M7", 348.528, 178.200],
    ["M7", 348.528, 199.800],
    ["M7", 359.328, 5.400],
    ["M7", 359.328, 27.000],
    ["M7", 359.328, 48.600],
    ["M7", 359.328, 70.200],
    ["M7", 359.328, 91.800],
    ["M7", 359.328, 113.400],
    ["M7", 359.328, 135.000],
    ["M7", 359.328, 156.600],
    ["M7", 359.328, 178.200],
    ["M7", 359.328, 199.800],
    ["M7", 370.128, 5.400],
    ["M7", 370.128, 27.000],
    ["M7", 370.128, 48.600],
    ["M7", 370.128, 70.200],
    ["M7", 370.128, 91.800],
    ["M7", 370.128, 113.400],
    ["M7", 370.128, 135.000],
    ["M7", 370.128, 156.600],
    ["M7", 370.128, 178.200],
    ["M7", 370.128, 199.800],
    ["M7", 380.928, 5.400],
    ["M7", 380.928, 27.000],
    ["M7", 380.928, 48.600],
    ["M7", 380.928, 70.200],
    ["M7", 380.928, 91.800],
    ["M7", 380.928, 113.400],
    ["M7", 380.928, 135.000],
    ["M7", 380.928, 156.600],
    ["M7", 380.928, 178.200],
    ["M7", 380.928, 199.800],
    ["M7", 391.728, 5.400],
    ["M7", 391.728, 27.000],
    ["M7", 391.728, 48.600],
    ["M7", 391.728, 70.200],
    ["M7", 391.728, 91.800],
    ["M7", 391.728, 113.400],
    ["M7", 391.728, 135.000],
    ["M7", 391.728, 156.600],
    ["M7", 391.728, 178.200],
    ["M7", 391.728, 199.800],
    ["M7", 402.528, 5.400],
    ["M7", 402.528, 27.000],
    ["M7", 402.528, 48.600],
    ["M7", 402.528, 70.200],
    ["M7", 402.528, 91.800],
    ["M7", 402.528, 113.400],
    ["M7", 402.528, 135.000],
    ["M7", 402.528, 156.600],
    ["M7", 402.528, 178.200],
    ["M7", 402.528, 199.800],
    ["M7", 413.328, 5.400],
    ["M7", 413.328, 27.000],
    ["M7", 413.328, 48.600],
    ["M7", 413.328, 70.200],
    ["M7", 413.328, 91.800],
    ["M7", 413.328, 113.400],
    ["M7", 413.328, 135.000],
    ["M7", 413.328, 156.600],
    ["M7", 413.328, 178.200],
    ["M7", 413.328, 199.800],
    ["M7", 424.128, 5.400],
    ["M7", 424.128, 27.000],
    ["M7", 424.128, 48.600],
    ["M7", 424.128, 70.200],
    ["M7", 424.128, 91.800],
    ["M7", 424.128, 113.400],
    ["M7", 424.128, 135.000],
    ["M7", 424.128, 156.600],
    ["M7", 424.128, 178.200],
    ["M7", 424.128, 199.800],
    ["M7", 434.928, 5.400],
    ["M7", 434.928, 27.000],
    ["M7", 434.928, 48.600],
    ["M7", 434.928, 70.200],
    ["M7", 434.928, 91.800],
    ["M7", 434.928, 113.400],
    ["M7", 434.928, 135.000],
    ["M7", 434.928, 156.600],
    ["M7", 434.928, 178.200],
    ["M7", 434.928, 199.800],
]
sources.VSS = [
    ["M7", 2.000, 16.200],
    ["M7", 2.000, 37.800],
    ["M7", 2.000, 59.400],
    ["M7", 2.000, 81.000],
    ["M7", 2.000, 102.600],
    ["M7", 2.000, 124.200],
    ["M7", 12.800, 16.200],
    ["M7", 12.800, 37.800],
    ["M7", 12.800, 59.400],
    ["M7", 12.800, 81.000],
    ["M7", 12.800, 102.600],
    ["M7", 12.800, 124.200],
    ["M7", 23.600, 16.200],
    ["M7", 23.600, 37.800],
    ["M7", 23.600, 59.400],
    ["M7", 23.600, 81.000],
    ["M7", 23.600, 102.600],
    ["M7", 23.600, 124.200],
    ["M7", 34.400, 16.200],
    ["M7", 34.400, 37.800],
    ["M7", 34.400, 59.400],
    ["M7", 34.400, 81.000],
    ["M7", 34.400, 102.600],
    ["M7", 34.400, 124.200],
    ["M7", 45.200, 16.200],
    ["M7", 45.200, 37.800],
    ["M7", 45.200, 59.400],
    ["M7", 45.200, 81.000],
    ["M7", 45.200, 102.600],
    ["M7", 45.200, 124.200],
    ["M7", 56.000, 16.200],
    ["M7", 56.000, 37.800],
    ["M7", 56.000, 59.400],
    ["M7", 56.000, 81.000],
    ["M7", 56.000, 102.600],
    ["M7", 56.000, 124.200],
    ["M7", 66.800, 16.200],
    ["M7", 66.800, 37.800],
    ["M7", 66.800, 59.400],
    ["M7", 66.800, 81.000],
    ["M7", 66.800, 102.600],
    ["M7", 66.800, 124.200],
    ["M7", 77.600, 16.200],
    ["M7", 77.600, 37.800],
    ["M7", 77.600, 59.400],
    ["M7", 77.600, 81.000],
    ["M7", 77.600, 102.600],
    ["M7", 77.600, 124.200],
    ["M7", 88.400, 16.200],
    ["M7", 88.400, 37.800],
    ["M7", 88.400, 59.400],
    ["M7", 88.400, 81.000],
    ["M7", 88.400, 102.600],
    ["M7", 88.400, 124.200],
    ["M7", 99.200, 16.200],
    ["M7", 99.200, 37.800],
    ["M7", 99.200, 59.400],
    ["M7", 99.200, 81.000],
    ["M7", 99.200, 102.600],
    ["M7", 99.200, 124.200],
    ["M7", 110.000, 16.200],
    ["M7", 110.000, 37.800],
    ["M7", 110.000, 59.400],
    ["M7", 110.000, 81.000],
    ["M7", 110.000, 102.600],
    ["M7", 110.000, 124.200],
    ["M7", 120.800, 16.200],
    ["M7", 120.800, 37.800],
    ["M7", 120.800, 59.400],
    ["M7", 120.800, 81.000],
    ["M7", 120.800, 102.600],
    ["M7", 120.800, 124.200],
    ["M7", 131.600, 16.200],
    ["M7", 131.600, 37.800],
    ["M7", 131.600, 59.400],
    ["M7", 131.600, 81.000],
    ["M7", 131.600, 102.600],
    ["M7", 131.600, 124.200],
    ["M7", 142.400, 16.200],
    ["M7", 142.400, 37.800],
    ["M7", 142.400, 59.400],
    ["M7", 142.400, 81.000],
    ["M7", 142.400, 102.600],
    ["M7", 142.400, 124.200],
    ["M7", 153.200, 16.200],
    ["M7", 153.200, 37.800],
    ["M7", 153.200, 59.400],
    ["M7", 153.200, 81.000],
    ["M7", 153.200, 102.600],
    ["M7", 153.200, 124.200],
    ["M7", 153.200, 145.800],
    ["M7", 153.200, 167.400],
    ["M7", 153.200, 189.000],
    ["M7", 153.200, 210.600],
    ["M7", 164.000, 16.200],
    ["M7", 164.000, 37.800],
    ["M7", 164.000, 59.400],
    ["M7", 164.000, 81.000],
    ["M7", 164.000, 102.600],
    ["M7", 164.000, 124.200],
    ["M7", 164.000, 145.800],
    ["M7", 164.000, 167.400],
    ["M7", 164.000, 189.000],
    ["M7", 164.000, 210.600],
    ["M7", 174.800, 16.200],
    ["M7", 174.800, 37.800],
    ["M7", 174.800, 59.400],
    ["M7", 174.800, 81.000],
    ["M7", 174.800, 102.600],
    ["M7", 174.800, 124.200],
    ["M7", 174.800, 145.800],
    ["M7", 174.800, 167.400],
    ["M7", 174.800, 189.000],
    ["M7", 174.800, 210.600],
    ["M7", 185.600, 16.200],
    ["M7", 185.600, 37.800],
    ["M7", 185.600, 59.400],
    ["M7", 185.600, 81.000],
    ["M7", 185.600, 102.600],
    ["M7", 185.600, 124.200],
    ["M7", 185.600, 145.800],
    ["M7", 185.600, 167.400],
    ["M7", 185.600, 189.000],
    ["M7", 185.600, 210.600],
    ["M7", 196.400, 16.200],
    ["M7", 196.400, 37.800],
    ["M7", 196.400, 59.400],
    ["M7", 196.400, 81.000],
    ["M7", 196.400, 102.600],
    ["M7", 196.400, 124.200],
    ["M7", 196.400, 145.800],
    ["M7", 196.400, 167.400],
    ["M7", 196.400, 189.000],
    ["M7", 196.400, 210.600],
    ["M7", 207.200, 16.200],
    ["M7", 207.200, 37.800],
    ["M7", 207.200, 59.400],
    ["M7", 207.200, 81.000],
    ["M7", 207.200, 102.600],
    ["M7", 207.200, 124.200],
    ["M7", 207.200, 145.800],
    ["M7", 207.200, 167.400],
    ["M7", 207.200, 189.000],
    ["M7", 207.200, 210.600],
    ["M7", 218.000, 16.200],
    ["M7", 218.000, 37.800],
    ["M7", 218.000, 59.400],
    ["M7", 218.000, 81.000],
    ["M7", 218.000, 102.600],
    ["M7", 218.000, 124.200],
    ["M7", 218.000, 145.800],
    ["M7", 218.000, 167.400],
    ["M7", 218.000, 189.000],
    ["M7", 218.000, 210.600],
    ["M7", 228.800, 16.200],
    ["M7", 228.800, 37.800],
    ["M7", 228.800, 59.400],
    ["M7", 228.800, 81.000],
    ["M7", 228.800, 102.600],
    ["M7", 228.800, 124.200],
    ["M7", 228.800, 145.800],
    ["M7", 228.800, 167.400],
    ["M7", 228.800, 189.000],
    ["M7", 228.800, 210.600],
    ["M7", 239.600, 16.200],
    ["M7", 239.600, 37.800],
    ["M7", 239.600, 59.400],
    ["M7", 239.600, 81.000],
    ["M7", 239.600, 102.600],
    ["M7", 239.600, 124.200],
    ["M7", 239.600, 145.800],
    ["M7", 239.600, 167.400],
    ["M7", 239.600, 189.000],
    ["M7", 239.600, 210.600],
    ["M7", 250.400, 16.200],
    ["M7", 250.400, 37.800],
    ["M7", 250.400, 59.400],
    ["M7", 250.400, 81.000],
    ["M7", 250.400, 102.600],
    ["M7", 250.400, 124.200],
    ["M7", 250.400, 145.800],
    ["M7", 250.400, 167.400],
    ["M7", 250.400, 189.000],
    ["M7", 250.400, 210.600],
    ["M7", 261.200, 16.200],
    ["M7", 261.200, 37.800],
    ["M7", 261.200, 59.400],
    ["M7", 261.200, 81.000],
    ["M7", 261.200, 102.600],
    ["M7", 261.200, 124.200],
    ["M7", 261.200, 145.800],
    ["M7", 261.200, 167.400],
    ["M7", 261.200, 189.000],
    ["M7", 261.200, 210.600],
    ["M7", 272.000, 16.200],
    ["M7", 272.000, 37.800],
    ["M7", 272.000, 59.400],
    ["M7", 272.000, 81.000],
    ["M7", 272.000, 102.600],
    ["M7", 272.000, 124.200],
    ["M7", 272.000, 145.800],
    ["M7", 272.000, 167.400],
    ["M7", 272.000, 189.000],
    ["M7", 272.000, 210.600],
    ["M7", 282.800, 16.200],
    ["M7", 282.800, 37.800],
    ["M7", 282.800, 59.400],
    ["M7", 282.800, 81.000],
    ["M7", 282.800, 102.600],
    ["M7", 282.800, 124.200],
    ["M7", 282.800, 145.800],
    ["M7", 282.800, 167.400],
    ["M7", 282.800, 189.000],
    ["M7", 282.800, 210.600],
    ["M7", 293.600, 16.200],
    ["M7", 293.600, 37.800],
    ["M7", 293.600, 59.400],
    ["M7", 293.600, 81.000],
    ["M7", 293.600, 102.600],
    ["M7", 293.600, 124.200],
    ["M7", 293.600, 145.800],
    ["M7", 293.600, 167.400],
    ["M7", 293.600, 189.000],
    ["M7", 293.600, 210.600],
    ["M7", 304.400, 16.200],
    ["M7", 304.400, 37.800],
    ["M7", 304.400, 59.400],
    ["M7", 304.400, 81.000],
    ["M7", 304.400, 102.600],
    ["M7", 304.400, 124.200],
    ["M7", 304.400, 145.800],
    ["M7", 304.400, 167.400],
    ["M7", 304.400, 189.000],
    ["M7", 304.400, 210.600],
    ["M7", 315.200, 16.200],
    ["M7", 315.200, 37.800],
    ["M7", 315.200, 59.400],
    ["M7", 315.200, 81.000],
    ["M7", 315.200, 102.600],
    ["M7", 315.200, 124.200],
    ["M7", 315.200, 145.800],
    ["M7", 315.200, 167.400],
    ["M7", 315.200, 189.000],
    ["M7", 315.200, 210.600],
    ["M7", 326.000, 16.200],
    ["M7", 326.000, 37.800],
    ["M7", 326.000, 59.400],
    ["M7", 326.000, 81.000],
    ["M7", 326.000, 102.600],
    ["M7", 326.000, 124.200],
    ["M7", 326.000, 145.800],
    ["M7", 326.000, 167.400],
    ["M7", 326.000, 189.000],
    ["M7", 326.000, 210.600],
    ["M7", 336.800, 16.200],
    ["M7", 336.800, 37.800],
    ["M7", 336.800, 59.400],
    ["M7", 336.800, 81.000],
    ["M7", 336.800, 102.600],
    ["M7", 336.800, 124.200],
    ["M7", 336.800, 145.800],
    ["M7", 336.800, 167.400],
    ["M7", 336.800, 189.000],
    ["M7", 336.800, 210.600],
    ["M7", 347.600, 16.200],
    ["M7", 347.600, 37.800],
    ["M7", 347.600, 59.400],
    ["M7", 347.600, 81.000],
    ["M7", 347.600, 102.600],
    ["M7", 347.600, 124.200],
    ["M7", 347.600, 145.800],
    ["M7", 347.600, 167.400],
    ["M7", 347.600, 189.000],
    ["M7", 347.600, 210.600],
    ["M7", 358.400, 16.200],
    ["M7", 358.400, 37.800],
    ["M7", 358.400, 59.400],
    ["M7", 358.400, 81.000],
    ["M7", 358.400, 102.600],
    ["M7", 358.400, 124.200],
    ["M7", 358.400, 145.800],
    ["M7", 358.400, 167.400],
    ["M7", 358.400, 189.000],
    ["M7", 358.400, 210.600],
    ["M7", 369.200, 16.200],
    ["M7", 369.200, 37.800],
    ["M7", 369.200, 59.400],
    ["M7", 369.200, 81.000],
    ["M7", 369.200, 102.600],
    ["M7", 369.200, 124.200],
    ["M7", 369.200, 145.800],
    ["M7", 369.200, 167.400],
    ["M7", 369.200, 189.000],
    ["M7", 369.200, 210.600],
    ["M7", 380.000, 16.200],
    ["M7", 380.000, 37.800],
    ["M7", 380.000, 59.400],
    ["M7", 380.000, 81.000],
    ["M7", 380.000, 102.600],
    ["M7", 380.000, 124.200],
    ["M7", 380.000, 145.800],
    ["M7", 380.000, 167.400],
    ["M7", 380.000, 189.000],
    ["M7", 380.000, 210.600],
    ["M7", 390.800, 16.200],
    ["M7", 390.800, 37.800],
    ["M7", 390.800, 59.400],
    ["M7", 390.800, 81.000],
    ["M7", 390.800, 102.600],
    ["M7", 390.800, 124.200],
    ["M7", 390.800, 145.800],
    ["M7", 390.800, 167.400],
    ["M7", 390.800, 189.000],
    ["M7", 390.800, 210.600],
    ["M7", 401.600, 16.200],
    ["M7", 401.600, 37.800],
    ["M7", 401.600, 59.400],
    ["M7", 401.600, 81.000],
    ["M7", 401.600, 102.600],
    ["M7", 401.600, 124.200],
    ["M7", 401.600, 145.800],
    ["M7", 401.600, 167.400],
    ["M7", 401.600, 189.000],
    ["M7", 401.600, 210.600],
    ["M7", 412.400, 16.200],
    ["M7", 412.400, 37.800],
    ["M7", 412.400, 59.400],
    ["M7", 412.400, 81.000],
    ["M7", 412.400, 102.600],
    ["M7", 412.400, 124.200],
    ["M7", 412.400, 145.800],
    ["M7", 412.400, 167.400],
    ["M7", 412.400, 189.000],
    ["M7", 412.400, 210.600],
    ["M7", 423.200, 16.200],
    ["M7", 423.200, 37.800],
    ["M7", 423.200, 59.400],
    ["M7", 423.200, 81.000],
    ["M7", 423.200, 102.600],
    ["M7", 423.200, 124.200],
    ["M7", 423.200, 145.800],
    ["M7", 423.200, 167.400],
    ["M7", 423.200, 189.000],
    ["M7", 423.200, 210.600],
    ["M7", 434.000, 16.200],
    ["M7", 434.000, 37.800],
    ["M7", 434.000, 59.400],
    ["M7", 434.000, 81.000],
    ["M7", 434.000, 102.600],
    ["M7", 434.000, 124.200],
    ["M7", 434.000, 145.800],
    ["M7", 434.000, 167.400],
    ["M7", 434.000, 189.000],
    ["M7", 434.000, 210.600],
]
