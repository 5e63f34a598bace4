+incdir+tb
tb/cta_tb.sv
