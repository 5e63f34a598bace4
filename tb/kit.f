tb/cta_tb_sram_256x32.sv
tb/cta_tb_sram_512x64.sv
tb/cta_tb_sram_2p_256x32.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
