// Slice whose register port never presents index 9

module lmf_no_index9 #(
    parameter int FETCH_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [63:0]  in_data,

    output logic         match_valid,
    input  logic         match_ready,
    output logic [127:0] match_data,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [5:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_err,

    output logic         axi_arid,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic         axi_arvalid,
    input  logic         axi_arready,
    input  logic         axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    output logic         axi_awid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    input  logic         axi_bid,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready
);

    lmf #(
        .FETCH_ENTRIES (FETCH_ENTRIES)
    ) u_lmf (
        .reg_addr (reg_addr == 6'd9 ? 6'd41 : reg_addr),
        .*
    );

endmodule
