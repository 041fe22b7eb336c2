# ===========================================================================
# pdvc_block.toml : modes, budgets, macros and crossings of pdvc
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/pdvc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pdvc_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The scan ports have no budget of their own in function mode, where scan_en holds the chains still.
# The symbol-domain chains take the branch and decoder budgets, and chain 8 the ring's, which is looser.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 4.8]

# The specification budgets the ports in function mode only. In shift mode every clocked port gets
# half of its 40 ns period, as the ring ports do in function mode.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna values. The run-time copy that make writes gives every input pin a gate
# area of 0.06 um2, so that the router protects the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/pdvc24/kit/sram.lef"
model = ["tb/pdvc_sram_model.sv"]

[[timing.macro_pin]]
name   = ["u_intake*.u_bank_*.u_sram/addr0*"]
reason = "The typical-only SRAM view limits its address pins to a 0.04 ns transition, which no cell meets at ss with the pin's own load. Their drivers stand within about 30 um of the pins, and the pins are held to the design's 1.0 ns limit in the constraints."

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Shift mode bypasses the reset synchronizers, so the reset pins act directly there
[[crossing]]
scheme = "other"
from   = ["rst_sym_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, so both reset pins clear their flops directly, as section 3 of the Pabna-DVC block specification requires."

[[crossing]]
scheme = "reset"
from   = ["rst_sym_n", "rst_ring_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through two-stage synchronizers. u_rst_sym and u_rst_sym_ring release rst_sym_n on clk_sym and clk_ring, and u_rst_ring releases rst_ring_n."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req"]
reason = "Four-phase request from the ring node into the register file's two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
reason = "Four-phase acknowledge from the register file into the ring node's two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "Command, address and write data are held without reset from the request until the acknowledge, and the register file reads them only after its synchronizer has seen the request."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
reason = "Read data is held without reset while the acknowledge is high, and the ring node takes it only after its synchronizer has seen the acknowledge."

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "Test controls, held at 0 in function mode and at 1 in shift mode, and changed only between test steps."

# ---------------------------------------------------------------------------
# Logic added in layout
# ---------------------------------------------------------------------------

# The turn-taking valid bits of the CORDIC and the estimator, and the newest-phase registers
# they load, are rebuilt by synthesis from the frame counter, so they do not pair one to one
# with the RTL's. The placed netlist is proved equal to the RTL with free registers
# (make equivalence), and what these registers feed rests on the random runs here.
[[retimed]]
registers = ["u_pilot_est.u_cordic.valid", "u_pilot_est.new_valid",
             "u_interp0.newest", "u_interp0.newest_ok", "u_interp1.newest", "u_interp1.newest_ok",
             "u_interp2.newest", "u_interp2.newest_ok", "u_interp3.newest", "u_interp3.newest_ok"]
reason = "synthesis rebuilds the estimator's turn-taking valid bits from the frame counter; make equivalence proves the netlist equal with free registers"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched after placement. The RTL leaves scan_in unread and ties scan_out low."

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The supply enters at both ends of every met5 strap on the west and east die edges, where the modem
# top's grid joins, and those points feed the drop analysis. They move with the die, so make copies
# them in from the floorplan stage's list before each sign-off run (make feed-points).
[power]
# Feed points, written by make from the floorplan stage
sources.VDD = [
  ["met5", 2.400, 51.680],
  ["met5", 2764.960, 51.680],
  ["met5", 2.400, 106.080],
  ["met5", 2764.960, 106.080],
  ["met5", 2.400, 160.480],
  ["met5", 2764.960, 160.480],
  ["met5", 2.400, 214.880],
  ["met5", 2764.960, 214.880],
  ["met5", 2.400, 269.280],
  ["met5", 2764.960, 269.280],
  ["met5", 2.400, 323.680],
  ["met5", 2764.960, 323.680],
  ["met5", 2.400, 378.080],
  ["met5", 2764.960, 378.080],
  ["met5", 2.400, 432.480],
  ["met5", 2764.960, 432.480],
  ["met5", 2.400, 486.880],
  ["met5", 2764.960, 486.880],
  ["met5", 2.400, 541.280],
  ["met5", 2764.960, 541.280],
  ["met5", 2.400, 595.680],
  ["met5", 2764.960, 595.680],
  ["met5", 2.400, 650.080],
  ["met5", 2764.960, 650.080],
  ["met5", 2.400, 704.480],
  ["met5", 2764.960, 704.480],
  ["met5", 2.400, 758.880],
  ["met5", 2764.960, 758.880],
  ["met5", 2.400, 813.280],
  ["met5", 2764.960, 813.280],
  ["met5", 2.400, 867.680],
  ["met5", 2764.960, 867.680],
  ["met5", 2.400, 922.080],
  ["met5", 2764.960, 922.080],
  ["met5", 2.400, 976.480],
  ["met5", 2764.960, 976.480],
  ["met5", 2.400, 1030.880],
  ["met5", 2764.960, 1030.880],
  ["met5", 2.400, 1085.280],
  ["met5", 2764.960, 1085.280],
  ["met5", 2.400, 1139.680],
  ["met5", 2764.960, 1139.680],
  ["met5", 2.400, 1194.080],
  ["met5", 2764.960, 1194.080],
  ["met5", 2.400, 1248.480],
  ["met5", 2764.960, 1248.480],
  ["met5", 2.400, 1302.880],
  ["met5", 2764.960, 1302.880],
  ["met5", 2.400, 1357.280],
  ["met5", 2764.960, 1357.280],
  ["met5", 2.400, 1411.680],
  ["met5", 2764.960, 1411.680],
  ["met5", 2.400, 1466.080],
  ["met5", 2764.960, 1466.080],
  ["met5", 2.400, 1520.480],
  ["met5", 2764.960, 1520.480],
  ["met5", 2.400, 1574.880],
  ["met5", 2764.960, 1574.880],
  ["met5", 2.400, 1629.280],
  ["met5", 2764.960, 1629.280],
  ["met5", 2.400, 1683.680],
  ["met5", 2764.960, 1683.680],
  ["met5", 2.400, 1738.080],
  ["met5", 2764.960, 1738.080],
  ["met5", 2.400, 1792.480],
  ["met5", 2764.960, 1792.480],
]
sources.VSS = [
  ["met5", 2.400, 24.480],
  ["met5", 2764.960, 24.480],
  ["met5", 2.400, 78.880],
  ["met5", 2764.960, 78.880],
  ["met5", 2.400, 133.280],
  ["met5", 2764.960, 133.280],
  ["met5", 2.400, 187.680],
  ["met5", 2764.960, 187.680],
  ["met5", 2.400, 242.080],
  ["met5", 2764.960, 242.080],
  ["met5", 2.400, 296.480],
  ["met5", 2764.960, 296.480],
  ["met5", 2.400, 350.880],
  ["met5", 2764.960, 350.880],
  ["met5", 2.400, 405.280],
  ["met5", 2764.960, 405.280],
  ["met5", 2.400, 459.680],
  ["met5", 2764.960, 459.680],
  ["met5", 2.400, 514.080],
  ["met5", 2764.960, 514.080],
  ["met5", 2.400, 568.480],
  ["met5", 2764.960, 568.480],
  ["met5", 2.400, 622.880],
  ["met5", 2764.960, 622.880],
  ["met5", 2.400, 677.280],
  ["met5", 2764.960, 677.280],
  ["met5", 2.400, 731.680],
  ["met5", 2764.960, 731.680],
  ["met5", 2.400, 786.080],
  ["met5", 2764.960, 786.080],
  ["met5", 2.400, 840.480],
  ["met5", 2764.960, 840.480],
  ["met5", 2.400, 894.880],
  ["met5", 2764.960, 894.880],
  ["met5", 2.400, 949.280],
  ["met5", 2764.960, 949.280],
  ["met5", 2.400, 1003.680],
  ["met5", 2764.960, 1003.680],
  ["met5", 2.400, 1058.080],
  ["met5", 2764.960, 1058.080],
  ["met5", 2.400, 1112.480],
  ["met5", 2764.960, 1112.480],
  ["met5", 2.400, 1166.880],
  ["met5", 2764.960, 1166.880],
  ["met5", 2.400, 1221.280],
  ["met5", 2764.960, 1221.280],
  ["met5", 2.400, 1275.680],
  ["met5", 2764.960, 1275.680],
  ["met5", 2.400, 1330.080],
  ["met5", 2764.960, 1330.080],
  ["met5", 2.400, 1384.480],
  ["met5", 2764.960, 1384.480],
  ["met5", 2.400, 1438.880],
  ["met5", 2764.960, 1438.880],
  ["met5", 2.400, 1493.280],
  ["met5", 2764.960, 1493.280],
  ["met5", 2.400, 1547.680],
  ["met5", 2764.960, 1547.680],
  ["met5", 2.400, 1602.080],
  ["met5", 2764.960, 1602.080],
  ["met5", 2.400, 1656.480],
  ["met5", 2764.960, 1656.480],
  ["met5", 2.400, 1710.880],
  ["met5", 2764.960, 1710.880],
  ["met5", 2.400, 1765.280],
  ["met5", 2764.960, 1765.280],
  ["met5", 2.400, 1819.680],
  ["met5", 2764.960, 1819.680],
]
# End of feed points
