# A state-dependent leakage group in the SRAM's cell, which the macro power script does not model
s/^cell_leakage_power : /leakage_power() {\n  when : "!A_MEN";\n  value : 150.0;\n}\n&/
