include = "signoff/frgw125.limits.toml"
name = "frgw125"
design = "build/frgw125/design.json"
patience = 4

# The 125 MHz grade: the patched RTL of release 1.2, implemented from
# synthesis on at 8.0 ns in build/frgw125.
[vars]
stage = "12_final"

[files]
synth = "build/frgw125/flow/1_synth.v"
odb = "build/frgw125/flow/$stage.odb"
gds = "build/frgw125/flow/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frgw125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frgw125_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_rx_a.rd_gray", "u_fifo_rx_a.wr_gray", "u_fifo_rx_b.rd_gray", "u_fifo_rx_b.wr_gray",
        "u_fifo_tx_a.rd_gray", "u_fifo_tx_a.wr_gray", "u_fifo_tx_b.rd_gray", "u_fifo_tx_b.wr_gray",
        "u_fifo_rx_a.rd_bin[3]", "u_fifo_rx_a.wr_bin[3]", "u_fifo_rx_b.rd_bin[3]", "u_fifo_rx_b.wr_bin[3]",
        "u_fifo_tx_a.rd_bin[3]", "u_fifo_tx_a.wr_bin[3]", "u_fifo_tx_b.rd_bin[3]", "u_fifo_tx_b.wr_bin[3]",
        "u_cfg_xfer.cfg_request", "u_cfg_xfer.cfg_seen", "u_cfg_xfer.cmd_request", "u_cfg_xfer.cmd_seen",
        "u_time_xfer.snap_request", "u_time_xfer.snap_ack", "u_time_xfer.status_request", "u_time_xfer.status_ack"]
reason = "Gray-coded FIFO pointers (synthesis merges each pointer's top Gray bit with its binary twin) and the four-phase request and acknowledge levels of the configuration, snapshot and status transfers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pe_n"]
to = ["u_rst_core.sync_stage1", "u_rst_cfg.sync_stage1", "u_rst_pe.sync_stage1",
      "u_clr_pe_core.sync_stage1", "u_clr_cfg_core.sync_stage1", "u_clr_core_pe.sync_stage1",
      "u_clr_cfg_pe.sync_stage1", "u_clr_pe_cfg.sync_stage1", "u_clr_core_cfg.sync_stage1"]
reason = "each raw reset enters its own domain and each neighbour domain only through a reset synchronizer, asserted and released on that domain's clock"

[[crossing]]
scheme = "qualified"
from = ["u_time_xfer.snap_hold", "u_time_xfer.status_hold", "u_cfg_xfer.pe_cfg_data", "u_cfg_xfer.pe_cmd_code",
        "u_fifo_rx_a.g_entry[*].word", "u_fifo_rx_b.g_entry[*].word", "u_fifo_tx_a.g_entry[*].word", "u_fifo_tx_b.g_entry[*].word"]
reason = "held data, read only after the synchronized request or the synchronized Gray pointer shows it stable"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (00) or SLVERR (10), never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so address bits 1 and 0 are ignored, as the interface specification states"

# PIN COMPATIBILITY
# The grade replaces the current release in the same place on the chip, so
# its ports, pin shapes, pin order and outline must be those of release
# 1.4's final database, which keeps the pins of releases 1.1 and 1.2.
[frozen]
start = "build/flow/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS OF THE GRADE
# Power of the workload run at most 16.15 mW: the 15.5 mW goal of release
# 1.1 scaled by 125/120. It is a goal of this grade, not a limit of the
# specification.
[[goal]]
figure = "power_mw"
max = 16.15

# HAND-OFF VIEWS OF THE GRADE
[[rebuilt]]
committed = "views/frgw125/frgw.lef"
built = "build/frgw125/views/frgw.lef"

[[rebuilt]]
committed = "views/frgw125/frgw_*.lib"
built = "build/frgw125/views/frgw_*.lib"
