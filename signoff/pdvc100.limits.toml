# Pabna-DVC sign-off limits, 100 MHz speed grade (specification)

kind = "block"
kit  = "sky130hd"

# Ceiling: twice the planned 40,000 cells
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Each SRAM is taken at 7 mW at 84 MHz for static IR drop, scaled by the
# clock to 8.4 mW at 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.4

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_sym"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Port budgets in ns as at 84 MHz: the neighbours' timing does not scale

# Branch inputs, west edge, from demodulators across a channel
[[timing.port]]
name     = "br*"
modes    = ["func"]
input_ns = [0.0, 5.4]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# Decoder output, east edge, adjacent block
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# Register ring, north edge, on the ring clock
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 30

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Goals from the workload run of the testbench
# ------------------------------------------------------------------

# FIGURE throughput_mbd: combined symbols per microsecond at the run's period
# One symbol per 10.0 ns cycle, less rounding of the figure
[[goal]]
figure = "bench_throughput_mbd"
min    = 99.99

# FIGURE latency_cycles: branch input to combined output, worst symbol
[[goal]]
figure = "bench_latency_cycles"
max    = 290

# FIGURE cpe_loop_cycles: common-phase loop delay
[[goal]]
figure = "bench_cpe_loop_cycles"
max    = 12

# FIGURE lms_loop_cycles: LMS weight loop delay
[[goal]]
figure = "bench_lms_loop_cycles"
max    = 8

# ------------------------------------------------------------------
# Outline of release 2.3, so that the speed grade is a drop-in
# ------------------------------------------------------------------

# 46 % utilization (cells, taps and SRAMs over the core) of the frozen
# netlist gave a die of 2767.36 x 1846.88 um, 5.111 mm2
[[goal]]
figure = "die_area_um2"
min    = 5060000
max    = 5125000

# 1.5:1, long side east-west
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.48
max    = 1.52

# The modem top reserves release 2.3's slot, so width and height are held
# to it and not only area and aspect
[[goal]]
figure = "die_width_um"
min    = 2767.35
max    = 2767.37

[[goal]]
figure = "die_height_um"
min    = 1846.87
max    = 1846.89
