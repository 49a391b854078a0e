# Sign-off configuration of the Kankakee-VTR engine
include = "signoff/kvtr_engine.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is divided from the core clock's source and rises with every other clk edge
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/kvtr_engine/synth.v"
odb = "build/kvtr_engine/final.odb"
gds = "build/kvtr_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Antenna gate area added to the input pins in a run-time copy of each LEF
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kvtr_engine/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kvtr_engine/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_sb0.u_mem/addr*", "u_sb0.u_mem/wmask0*", "u_sb1.u_mem/addr*", "u_sb1.u_mem/wmask0*", "u_ro.u_mem/addr*", "u_ro.u_mem/wmask0*", "u_sv0.u_mem/addr*", "u_sv0.u_mem/wmask0*", "u_sv1.u_mem/addr*", "u_sv1.u_mem/wmask0*", "u_sv2.u_mem/addr*", "u_sv2.u_mem/wmask0*", "u_sv3.u_mem/addr*", "u_sv3.u_mem/wmask0*", "u_sv4.u_mem/addr*", "u_sv4.u_mem/wmask0*"]
reason = "the macros' typical view sets a 0.04 ns transition limit on address and mask pins that no sky130 cell meets; the constraints hold these pins to 0.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous board inputs, each taken through a two-stage synchronizer on its own clock"


# Power at full load: the sustained workload's window of back-to-back sectors
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Every AXI4-Lite response is OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the register file answers every access, mapped or not, with OKAY, as the interface specifies"

# Address bits below the word, protection, and the top byte of write data
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "registers are word addressed and ignore the protection bits; no writable field reaches bits 31:24, so that byte and its strobe have nothing to write"
