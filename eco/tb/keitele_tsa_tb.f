eco/tb/keitele_tsa_model.sv
tb/keitele_tsa_support.sv
eco/tb/keitele_tsa_tb.sv
