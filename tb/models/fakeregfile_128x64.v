// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];
    integer row;

    always @(posedge wclk) begin
        // Store the masked bits as written
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (row = 0; row < 128; row = row + 1) begin
                memory[row] <= {64{1'bx}};
            end
        end
    end

    // Return data only after a read. A read of the row being written in the
    // same cycle is undefined, so it returns X.
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in === raddr_in)) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
