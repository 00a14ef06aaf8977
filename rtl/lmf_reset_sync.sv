// Reset synchronizer

module lmf_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic first_stage;

    // Hold reset for two edges after the pin rises. The pin is sampled like
    // any other asynchronous level, so no flop here has an asynchronous reset.
    always_ff @(posedge clk) begin
        first_stage <= ~rst_n;
        reset <= first_stage;
    end

endmodule
