# Long-life grade derates

# Check the mode
if {$mode ni {func func_eol shift shift_eol flow}} {
  error "grade.tcl: unknown mode $mode"
}

# Age the late cells at end of life
# The flow's own mode (flow) times like func_eol.
set late_cell 1.05
set late_memory 1.10
if {$mode in {func_eol shift_eol flow}} {
  set late_cell 1.10
  set late_memory 1.15
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $late_cell
set_timing_derate -late -net_delay 1.05

# Derate the SRAM model
# fakeram_256x128 has one typical view at every corner, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay $late_memory [get_lib_cells */fakeram_256x128]
