// Shared types of the binner

package tbn_pkg;

    localparam int LW_CREDITS = 8;
    localparam int ROB_SLOTS = 21;
    localparam int CLEAR_CYCLES = 128;
    localparam logic [31:0] NULL_ENTRY = 32'h2000_0000;
    localparam int LIST_DEPTH = 4;
    localparam int FREE_WIDTH = $clog2(LIST_DEPTH + 1);

    // committed configuration
    typedef struct packed {
        logic [31:0] vp_scale_x;
        logic [31:0] vp_scale_y;
        logic [31:0] vp_offset_x;
        logic [31:0] vp_offset_y;
        logic [31:0] gb_x;
        logic [31:0] gb_y;
        logic [31:0] near_w;
        logic [5:0]  grid_width_m1;
        logic [5:0]  grid_height_m1;
        logic [1:0]  tile_code;
        logic [1:0]  cull;
        logic [6:0]  block_entries;
        logic [31:0] list_base;
        logic [25:0] heap_limit;
        logic [31:0] clip_base;
        logic [23:0] clip_limit;
    } config_t;

    // clip-space position
    typedef struct packed {
        logic [31:0] w;
        logic [31:0] z;
        logic [31:0] y;
        logic [31:0] x;
    } vertex_t;

    // tag carried with a vertex through projection
    typedef struct packed {
        logic        polygon;
        logic        first;
        logic        last;
        logic        empty;
        logic [4:0]  slot;
        logic [23:0] tag;
    } vertex_tag_t;

    // set-up triangle, from setup through the reorder buffer to the binner
    typedef struct packed {
        logic [23:0] x0;
        logic [23:0] y0;
        logic [23:0] x1;
        logic [23:0] y1;
        logic [23:0] x2;
        logic [23:0] y2;
        logic        facing;
        logic        fan;
        logic [2:0]  fan_position;
        logic [23:0] tag;
        logic [5:0]  box_x_min;
        logic [5:0]  box_x_max;
        logic [5:0]  box_y_min;
        logic [5:0]  box_y_max;
        logic        has_start;
        logic [4:0]  start_qx;
        logic [4:0]  start_qy;
    } triangle_t;

    // list word of one tile pair, or a link word, from one bank
    typedef struct packed {
        logic [24:0] word_index;
        logic        link;
        logic        low;
        logic        high;
        logic [29:0] payload;
    } list_word_t;

    // full-word write with a byte address
    typedef struct packed {
        logic [31:0] address;
        logic [63:0] data;
        logic [7:0]  strobe;
    } memory_write_t;

endpackage
