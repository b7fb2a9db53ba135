# ==============================================================================
# acrux_das.toml    Sign-off configuration of the Acrux-DAS macro
# ==============================================================================

include  = "signoff/acrux_das.limits.toml"
design   = "design.json"
patience = 3                          # about 70,000 cells and nine macros

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/acrux_das_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/acrux_das_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, synchronized on assertion and release in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.xreq_q_reg", "u_regs.xack_q_reg", "u_regs.irq_q_reg"]
reason = "APB request, acknowledge and interrupt levels, each into a two-flop das_sync"

[[crossing]]
scheme = "reset"
from   = ["u_clkctl.u_rst_sync.sync_q_reg"]
reason = "the core reset into the bridge's das_sync, which refuses accesses while it is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_q[*]_reg", "u_apb.strb_q[*]_reg", "u_apb.wdata_q[*]_reg", "u_apb.write_q_reg"]
reason = "request fields held while the request is high, read after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_q[*]_reg", "u_regs.error_q_reg"]
to     = ["u_apb.prdata_q[*]_reg", "u_apb.pslverr_q_reg"]
reason = "response held while the acknowledge is high, captured after the synchronized acknowledge rises"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst", "axi_arid", "axi_arcache", "axi_arprot",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI attributes: one ID, 32-byte INCR bursts of at most 16 beats"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "axi_rid", "axi_rresp[0]"]
reason = "the bridge takes a transfer in its setup phase; one AXI ID returns data in order; rresp[1] alone marks SLVERR and DECERR"

# ------------------------------------------------------------------------------
# Further bench
# ------------------------------------------------------------------------------

[[extra_bench]]                       # ENABLE cleared with a group open, with beats waiting, and at each beat around a group's end
top      = "das_stop_tb"
files    = ["tb/das_tb_pkg.sv", "tb/das_axi_mem.sv", "tb/das_stop_tb.sv"]
plusargs = ["+test=stop_open", "+test=stop_open +clear_after=700", "+test=stop_waiting", "+test=stop_sweep"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ------------------------------------------------------------------------------
# Port budgets in scan shift, half of the 10 ns tester period at every port
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, where scan_en is low: half the period
# of the clock of their chain, as the SDC gives them
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Hand-off views, rebuilt by make views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"
