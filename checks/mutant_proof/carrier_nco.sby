[tasks]
prove
cover
outputs

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 60
outputs: mode bmc
outputs: depth 60

[engines]
smtbmc yices

[script]
~outputs: read_slang duc_tables_pkg.sv nco.sv nco_mutant.sv carrier_path.sv carrier_path_mutant.sv observation_stubs.sv nco_miter.sv --top nco_miter
outputs: read_slang -D OUTPUTS_ONLY duc_tables_pkg.sv nco.sv nco_mutant.sv carrier_path.sv carrier_path_mutant.sv observation_stubs.sv nco_miter.sv --top nco_miter
prep -top nco_miter

[files]
duc_tables_pkg.sv
nco.sv
nco_mutant.sv
carrier_path.sv
carrier_path_mutant.sv
observation_stubs.sv
nco_miter.sv
