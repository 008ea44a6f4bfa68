tb/ahe_model.sv
tb/ahe_tb.sv
