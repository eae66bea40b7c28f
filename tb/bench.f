rtl/scl_sync.sv
rtl/scl_reset_sync.sv
rtl/scl_clock_gate.sv
rtl/scl_sram.sv
rtl/scl_async_fifo.sv
rtl/scl_cfg_parser.sv
rtl/scl_serializer.sv
rtl/scl_ingress.sv
rtl/scl_csa_tree.sv
rtl/scl_hfilter.sv
rtl/scl_vfilter.sv
rtl/scl_linebuf.sv
rtl/scl_stage_config.sv
rtl/scl_stage.sv
rtl/scl_rend_fifo.sv
rtl/scl_rend_port.sv
rtl/scl_rate.sv
rtl/jimma_scl.sv
tb/fakeram_256x128.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/scl_rendition_check.sv
tb/jimma_scl_tb.sv
