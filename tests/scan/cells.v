// ASAP7 scan flop and clock gate models

// The flops update with nonblocking assignments, so a flop behind a clock gate
// samples its neighbour's old value in a zero-delay run. The kit's models use
// UDPs, whose outputs change within the same time step and race the gated clock.

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg open; \
    always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)

`undef SCAN_FLOP
`undef CLOCK_GATE
