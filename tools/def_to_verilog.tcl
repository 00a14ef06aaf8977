# Netlist of a placed DEF

set platform $env(FLOW_HOME)/platforms/asap7

# Read the technology, the three cell flavors and the SRAM views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Write the cells that carry signals
read_def $env(LMF_PLACED_DEF)
write_verilog $env(LMF_PLACED_VERILOG)
