read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Every instance stays, taps, fill and decap too, with its supply pins, so
# that LVS can compare the netlist with the GDS.
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
puts "physical netlist: [llength [$block getInsts]] instances"
