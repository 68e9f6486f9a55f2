// Marjoram-TBN tile binner

module tbn_top #(
    parameter int LANES = 4
) (
    // vertex port
    input  logic         vtx_valid,
    output logic         vtx_ready,
    input  logic [7:0]   vtx_slot,
    input  logic [127:0] vtx_pos,
    input  logic         vtx_last,

    // primitive port
    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic [23:0]  prim_id,
    input  logic [7:0]   prim_slot0,
    input  logic [7:0]   prim_slot1,
    input  logic [7:0]   prim_slot2,
    input  logic         prim_last,

    // list-write port
    input  logic         lw_credit,
    output logic         lw_valid,
    output logic [31:0]  lw_addr,
    output logic [63:0]  lw_data,
    output logic [7:0]   lw_strb,

    // AHB-Lite register port
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic         irq,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // clocks and resets
    input  logic         gpu_clk,
    input  logic         gpu_rst_n,
    input  logic         fab_clk,
    input  logic         fab_rst_n
);

endmodule
