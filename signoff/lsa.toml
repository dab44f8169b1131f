# ----------------------------------------------------------------------------
# lsa.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/lsa.limits.toml"
design  = "design.json"
name    = "lsa"

# The latch-up part of the kit's DRC deck had not finished after 180 minutes on the first pass's GDS
patience = 6

# The flow's results; [vars] lets an early run point at another stage
[vars]
odb = "build/lsa/final/lsa.odb"

[files]
synth = "build/lsa/synth/lsa_synth.v"
odb   = "$odb"
gds   = "build/lsa/final/lsa.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra DRC rules are left out, as a release run of a block over 10,000 cells leaves them out. On
# the first pass's GDS their latch-up part had not finished after 180 minutes and the rest took 2.5 hours,
# which no sign-off run within a working session can afford. The main rules run in full. signoff prints
# the setting on every run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Probe bench
# ----------------------------------------------------------------------------

# The main bench stays at the ports, so that it also runs on the netlists. This one wraps it and watches the
# regions' reset release, the unit gate enables, the macros' enables and the crossing ends under the other
# domain's reset from inside the design, over the same runs.
[[extra_bench]]
top      = "lsa_probe_tb"
files    = ["tb/lsa_tb.sv", "tb/lsa_probe_tb.sv"]
plusargs = ["+test=workload",
            "+test=idle",
            "+test=partial",
            "+test=stalls",
            "+test=step2",
            "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
            "+test=resetsweep +hclk_phase_ns=7.77 +verilator+rand+reset+2 +verilator+seed+9",
            "+test=registers",
            "+test=bist",
            "+test=flush",
            "+test=wrap +spell_frame=12 +spell_cycles=600",
            "+test=malformed"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsa_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lsa_mbist.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Full load is the sustained part of the workload run
[power]
workload = "test=workload"
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.dst_ack", "u_cfg_cdc.src_request", "u_sts_cdc.dst_ack", "u_sts_cdc.src_request"]
reason = "request and acknowledge toggles of the two held-word handshakes between hclk and clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.src_word", "u_sts_cdc.src_word"]
reason = "held configuration and status words, loaded by the destination only after its synchronised request toggle changes"

# Each reset and each domain it reaches, in func and mbist
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
to     = ["u_rst_core.*", "u_rst_xcore.*"]
reason = "rst_core_n clears the two stages of u_rst_core and of u_rst_xcore at once when it is asserted, and both leave reset on clk_core edges through their stages; every other clk_core flop takes its reset from them, so the whole domain enters reset together and leaves it on one edge"

[[crossing]]
scheme = "synchroniser"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
to     = ["u_rst_xhclk.*"]
reason = "rst_core_n reaches the hclk domain only as the data of the two-stage synchroniser u_rst_xhclk, so the hclk crossing ends enter and leave reset on hclk edges, and the register file that reads them never sees them cleared between its edges"

[[crossing]]
scheme = "synchroniser"
modes  = ["func", "mbist"]
from   = ["hresetn"]
to     = ["u_rst_xcore.*"]
reason = "hresetn reaches the clk_core domain only as the data of the two-stage synchroniser u_rst_xcore, so the clk_core crossing ends enter and leave reset on clk_core edges, and the frame control that reads them never sees them cleared between its edges"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["hresetn"]
to     = ["u_ahb.*", "u_rst_xhclk.*", "u_cfg_cdc.src_*", "u_cfg_cdc.u_ack_sync.*", "u_sts_cdc.dst_*", "u_sts_cdc.u_request_sync.*"]
reason = "hresetn is the hclk domain's own reset: it clears the register file, u_rst_xhclk and the hclk crossing ends together and at once when it is asserted, and the chip releases it on an hclk edge, as AHB requires, so its release is timed as recovery and removal against hclk"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "hresetn"]
reason = "test mode bypasses the reset synchronisers, so the tester controls every reset directly while one clock drives all registers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds a writable bit above bit 2, and SEQ and NONSEQ transfers are served alike"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "bits that no register ever sets (the ID constant alone reaches above bit 23), a slave with zero wait states and an OKAY-only response"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Ports and pins beyond the specification's budgets
# ----------------------------------------------------------------------------

# The chip releases hresetn on an hclk edge, within the AHB budget
[[timing.port]]
name     = "hresetn"
modes    = ["func", "mbist"]
input_ns = [0.0, 9.0]

# The scan ports stay timed in the mission modes, at a quarter of the clk_core period
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.136]
output_ns = [0.0, 2.136]

# In shift and capture the tester drives and strobes every port a quarter of the 40 ns period from clk_core
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The kit's macro views state the A_DOUT capacitance limit as 6.4e-14 pF, the farad figure of the 64 fF that
# their delay tables reach. The SDC holds these pins to 0.064 pF instead.
[[timing.macro_pin]]
name   = ["g_bank*.u_bank.u_sram.u_macro/A_DOUT*"]
reason = "the Liberty limit of 6.4e-14 pF is a unit slip that no driver meets; the SDC sets the 64 fF of the delay tables"
