yosys -import
source flow/platform.tcl

# The clock gates' Liberty entries give GCLK no function, so they are skipped here and modelled by hand.
foreach path [cell_libs TT $cell_vts] {
    read_liberty -ignore_miss_func $path
}
write_verilog -noattr $::env(SCAN_CELLS)
