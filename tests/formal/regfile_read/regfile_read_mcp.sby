# k-induction proof of the host read multicycle path (regfile_read_mcp.sv). Task prove must pass; task bad lets
# two host requests come one cycle apart, so that a bank answer can meet the cycle after a read request, and must
# find a counterexample. Run by tests/formal/run.sh.
[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 24
bad: mode bmc
bad: depth 16
bad: expect fail

[engines]
smtbmc yices

[script]
read_verilog -sv -formal regfile.sv
read_verilog -sv -formal regfile_read_mcp.sv
prove: chparam -set GAP 6 regfile_read_mcp
bad: chparam -set GAP 1 regfile_read_mcp
prep -top regfile_read_mcp

[files]
../../../rtl/regfile.sv
regfile_read_mcp.sv
