# The partition's own RTL: the files of rdr_head's hierarchy, package first
# Its synthesis reads these alone, so a change to a top-level file neither
# enters the partition nor makes its stages run again.
RDR_HEAD_RTL := \
  rdr_gf_pkg.sv \
  rdr_head.sv \
  rdr_rd_if.sv \
  rdr_sync_find.sv \
  rdr_hdr_check.sv \
  rdr_c1_synd.sv \
  rdr_c1_kes.sv \
  rdr_c1_chien.sv \
  rdr_stage.sv \
  rdr_stage_fix.sv \
  rdr_sram_2p_256x32.sv \
  rdr_frag_port.sv \
  rdr_head_stat.sv \
  rdr_cdc_fifo.sv \
  rdr_sync.sv \
  rdr_reset_sync.sv \
  rdr_clk_gate.sv \
  rdr_clk_mux.sv
