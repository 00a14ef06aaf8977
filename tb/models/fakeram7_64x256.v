// fakeram7_64x256 simulation model

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];
    integer row;

    always @(posedge clk) begin
        // Store the word as written
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (row = 0; row < 64; row = row + 1) begin
                memory[row] <= {256{1'bx}};
            end
        end

        // Return data only after a read
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
