source flow/libraries.tcl
source flow/design.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Plain fillers alone: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
