# Four-copy trial constraints

# Card clock of the grade under trial
if {![info exists ::env(LMF_GRADE)]} {
    error "LMF_GRADE is not set: give 800 or 900"
}
switch -- $::env(LMF_GRADE) {
    800 { set card_period 1250 }
    900 { set card_period 1111 }
    default { error "LMF_GRADE is $::env(LMF_GRADE): give 800 or 900" }
}

# Clocks, one pair for each copy
# Each copy has its own clock pins at the top, so every copy's launch and
# capture edges can be placed at that copy's own mean register arrival.
foreach copy {0 1 2 3} {
    create_clock -name c${copy}_clk -period $card_period [get_ports c${copy}_clk]
    create_clock -name c${copy}_clk_reg -period 10000 [get_ports c${copy}_clk_reg]
    set_clock_groups -asynchronous -group c${copy}_clk -group c${copy}_clk_reg
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates of the top's own wiring and drivers
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The slice's Liberty arcs were written with its derates applied, so the
# copies take no second derate.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */lmf]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */lmf]

# Card drivers and loads, the weakest and largest the slice allows
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
