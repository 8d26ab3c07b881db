../../../rtl/mir_nlogn.sv
../../../rtl/mir_booth_mul.sv
../../../rtl/mir_entropy.sv
../../../rtl/mir_readout.sv
tb_entropy.sv
