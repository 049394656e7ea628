include = "signoff/csw_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Corners, each with the pad library of the same conditions
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/csw_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csw_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csw_chip_bist.sdc"]

# Board side of every port: the kit's buf_4 as driver, 10 pF as load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Port budgets in the BIST mode, where the lines run as in normal operation
[[timing.port]]
name = "rx_data*"
modes = ["bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "tx_data*"
modes = ["bist"]
output_ns = [-1.0, 4.0]
load_ff = 10000

# Scan shift at 25 MHz: scan inputs and outputs on the port data pins
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "tx_data*"
modes = ["shift"]
output_ns = [-1.0, 10.0]
load_ff = 10000

[[timing.macro_pin]]
name = ["u_pad_tx_data_*/pad", "u_pad_tx_clk_out/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 10 pF board load lies inside the 30 mA pad's 2 to 30 pF delay tables but above its 2.6 pF Liberty limit"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops, lockup latches and the scan output muxes ahead of tx_data[4p] are added after synthesis. With scan_en low every flop takes D and every mux passes the functional bit."

[[allow]]
what = "latch"
names = ["scan_chain*_lockup_core_clk", "scan_chain*_lockup_tx_clk"]
reason = "Each scan chain has a lockup latch where it passes from rx_clk to core_clk and from core_clk to tx_clk. It holds the last bit of a domain for half a shift period against skew between the trees."

# Faults of the second review that the bench must catch
[[fault]]
patch = "tests/cases/bench_faults/rx_reset_clear_at_reset.patch"
fails = "bench:run/test=chip_reset"

[[fault]]
patch = "tests/cases/bench_faults/rx_reset_kept_at_bist.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/cases/bench_faults/shared_label_space.patch"
fails = "bench:run/test=spi"

# Survivor 29 of the mutant campaign, which the lane rounds of test=order now catch at the pins
[[fault]]
patch = "tests/cases/bench_faults/concentrator_node_10_swaps.patch"
fails = "bench:run/test=order"

# A chip reset that leaves SLOT_COUNT counting on from before it
[[fault]]
patch = "tests/cases/bench_faults/slot_count_kept_at_reset.patch"
fails = "bench:run/test=chip_reset"

# LANES_MAX too narrow for 8 lanes: the chip's core has 4, so only the bench
# with the core built at 8 lanes shows it
[[fault]]
name = "lanes_max_three_bits"
patch = "tests/cases/bench_faults/lanes_max_three_bits.patch"
command = "python3 tb/check_internal.py --lanes 8 --out build/fault_lanes spi"
says = "LANES reads 0 after reset"

# Faults inside the chip that only the internal-state checks see
[[fault]]
name = "sram_enable_after_read"
patch = "tests/cases/bench_faults/sram_enable_after_read.patch"
command = "python3 tb/check_internal.py --out build/fault_sram spi"
says = "u_pin_check: MEN high with REN 0 and WEN 0"

[[fault]]
name = "defer_rule_without_age"
patch = "tests/cases/bench_faults/defer_rule_without_age.patch"
command = "python3 tb/check_internal.py --out build/fault_defer multicast"
says = "u_defer_check: copy of port"

[[fault]]
name = "start_port_fixed"
patch = "tests/cases/bench_faults/start_port_fixed.patch"
command = "python3 tb/check_internal.py --out build/fault_start spi"
says = "start port: copy adder starts at 00000001"

[[fault]]
name = "open_mask_at_commit"
patch = "tests/cases/bench_faults/open_mask_at_commit.patch"
command = "python3 tb/check_internal.py --out build/fault_open multicast"
says = "holds outputs closed at its selection"

[[fault]]
name = "port_gate_without_pass_wake"
patch = "tests/cases/bench_faults/port_gate_without_pass_wake.patch"
command = "python3 tb/check_internal.py --out build/fault_gate workload"
says = "u_port_gate_check: gate closed with pass pulses"

[[fault]]
name = "late_window_to_cycle_1"
patch = "tests/cases/bench_faults/late_window_to_cycle_1.patch"
command = "python3 tb/check_internal.py --out build/fault_late rx_reset"
says = "grant slot: output"

[[fault]]
name = "tx_reset_busy_without_ack"
patch = "tests/cases/bench_faults/tx_reset_busy_without_ack.patch"
command = "python3 tb/check_internal.py --out build/fault_busy tx_reset"
says = "u_reset_busy_check: handshake not busy"

# Lane rounds that no longer reach the case of concentrator_node_10_swaps
[[fault]]
name = "lane_rounds_even_only"
patch = "tests/cases/bench_faults/lane_rounds_even_only.patch"
command = "python3 tb/check_internal.py --out build/fault_reach order"
says = "never kept a lone upper lane copy"

# Clock-domain crossings (doc/spec.rst, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
reason = "The SPI pins are asynchronous to core_clk and each passes a two-flop synchronizer before the slave reads it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_rx_port.hec_error_toggle_reg", "u_core.g_port[*].u_rx_port.hold_reg", "u_core.g_port[*].u_rx_port.lost_toggle_reg", "u_core.g_port[*].u_rx_port.rx_in_sync_reg", "u_core.g_port[*].u_rx_port.u_fifo.request_reg", "u_core.g_port[*].u_rx_port.u_fifo.u_wr_pointer_sync.d[*]_reg", "u_core.g_port[*].u_tx_port.held_in_reset_reg", "u_core.g_port[*].u_tx_port.request_reg", "u_core.g_port[*].u_tx_port.u_fifo.rd_gray[*]_reg", "u_core.g_port[*].u_tx_port.u_fifo.u_wr_pointer_sync.d[*]_reg"]
reason = "Single-bit status toggles, the soft-reset request and acknowledge levels, and the Gray-coded FIFO pointers of the receive and transmit ports each pass a two-flop synchronizer into the other domain."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts every domain's reset asynchronously and is released through one reset synchronizer per domain."

# In test mode a mux in each reset synchronizer passes rst_n straight to its
# domain, so that the tester controls the resets and the synchronizer flops
# shift on the chains. The tester holds rst_n high while it shifts, and the
# shift constraints hold it there by case analysis. The crossing search
# leaves the shift mode out, so an entry for it matched nothing and failed
# the tenth pass's crossings check.

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_rx_port.u_fifo.memory[*]_reg"]
reason = "Receive FIFO words are written in rx_clk and read in core_clk only once the synchronized Gray write pointer shows them written, and stay unchanged until the synchronized read pointer frees them."

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_tx_port.u_fifo.memory[*]_reg"]
reason = "Transmit FIFO words are written in core_clk and read in tx_clk only once the synchronized Gray write pointer shows them written, and stay unchanged until the synchronized read pointer frees them."
