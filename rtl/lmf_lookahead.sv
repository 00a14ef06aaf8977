// Input lookahead

module lmf_lookahead (
    input  logic         clk,
    input  logic         reset,

    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic [8:0]   beat_number,

    input  logic         read_valid,
    input  logic [8:0]   read_beat,
    output logic [255:0] read_data
);

    // Steer each beat to bank beat mod 4
    logic [3:0] write_enable;
    logic       read_enable;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            write_enable[bank] = beat_valid & ~reset & (beat_number[1:0] == 2'(bank));
        end
    end

    assign read_enable = read_valid & ~reset;

    // Read the first beat at or after read_beat that lives in each bank
    logic [3:0][6:0] read_address;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_address[bank] = read_beat[8:2] + {6'd0, 2'(bank) < read_beat[1:0]};
        end
    end

    logic [3:0][63:0] bank_data;

    lmf_sram_2p_128x64 u_bank0 (
        .clk   (clk),
        .wen   (write_enable[0]),
        .waddr (beat_number[8:2]),
        .wdata (beat_data),
        .ren   (read_enable),
        .raddr (read_address[0]),
        .rdata (bank_data[0])
    );

    lmf_sram_2p_128x64 u_bank1 (
        .clk   (clk),
        .wen   (write_enable[1]),
        .waddr (beat_number[8:2]),
        .wdata (beat_data),
        .ren   (read_enable),
        .raddr (read_address[1]),
        .rdata (bank_data[1])
    );

    lmf_sram_2p_128x64 u_bank2 (
        .clk   (clk),
        .wen   (write_enable[2]),
        .waddr (beat_number[8:2]),
        .wdata (beat_data),
        .ren   (read_enable),
        .raddr (read_address[2]),
        .rdata (bank_data[2])
    );

    lmf_sram_2p_128x64 u_bank3 (
        .clk   (clk),
        .wen   (write_enable[3]),
        .waddr (beat_number[8:2]),
        .wdata (beat_data),
        .ren   (read_enable),
        .raddr (read_address[3]),
        .rdata (bank_data[3])
    );

    // Put the four beats back in stream order
    logic [1:0] read_rotation;

    always_ff @(posedge clk) begin
        read_rotation <= read_beat[1:0];
    end

    always_comb begin
        for (int beat = 0; beat < 4; beat++) begin
            read_data[64 * beat +: 64] = bank_data[2'(beat) + read_rotation];
        end
    end

endmodule
