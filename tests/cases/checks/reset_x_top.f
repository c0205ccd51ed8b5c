tests/cases/checks/reset_x_top.sv
scripts/checks/reset_tb.sv
