tests/cases/equiv/skid.sv
