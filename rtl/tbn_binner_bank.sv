// Tile table bank

module tbn_binner_bank
    import tbn_pkg::*;
#(
    // The even bank of a pair sends its list words, the odd bank its link words.
    parameter bit ODD = 1'b0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        restart,
    input  logic        scan_en,
    input  logic        frame_start,

    // issue
    input  logic        read_window,
    input  logic        issue,
    input  logic [1:0]  issue_macro,
    input  logic [6:0]  issue_word,
    input  logic        issue_half,
    input  logic        issue_matches_update,
    input  logic        issue_matches_write,
    input  logic        issue_low,
    input  logic        issue_high,

    // update, one cycle after issue
    input  logic        update_end,
    input  logic [17:0] first_index,
    input  logic [1:0]  first_place,
    input  logic [5:0]  link_fill,
    input  logic [25:0] heap_block,
    output logic        update_valid,
    output logic        update_full,

    // write, two cycles after issue
    input  logic [1:0]  write_macro,
    input  logic [6:0]  write_word,
    input  logic [31:0] write_entry,
    output logic        write_valid,
    output logic        entry_valid,
    output list_word_t  entry,
    output logic [1:0]  entry_tiles
);

    // Clock the control registers and the issue selects through one gate that
    // opens on reset, during a clear, in the read window and while a word is
    // in flight. The issue itself comes through the tile tests, too late for
    // a gate enable, but it is never high outside the read window.
    logic       clear;
    logic       control_enable;
    logic       control_clk;

    assign control_enable = reset || restart || frame_start || clear || read_window || update_valid || write_valid;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Clear the macros of this bank. Each macro has its own copy of the
    // clear state beside it for its write mask and enable, because one
    // register driving the masks, data and addresses of all four macros
    // needed a buffer chain of over 1 ns after the clock tree.
    logic [3:0] macro_clear;
    logic [6:0] clear_word;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            clear <= 1'b0;
            macro_clear <= 4'd0;
            clear_word <= 7'd0;
        end else if (frame_start) begin
            clear <= 1'b1;
            macro_clear <= 4'hf;
            clear_word <= 7'd0;
        end else if (clear) begin
            clear <= clear_word != 7'(CLEAR_CYCLES - 1);
            macro_clear <= {4{clear_word != 7'(CLEAR_CYCLES - 1)}};
            clear_word <= clear_word + 7'd1;
        end
    end

    // skip the read when a newer word is in flight
    logic read_enable;
    logic select_write;
    logic select_delay;
    logic matches_update;
    logic matches_write;

    assign matches_update = issue_matches_update && update_valid;
    assign matches_write = issue_matches_write && write_valid;

    // Never read a word while it is written, because the macro returns an
    // unknown word then. The update in flight supplies it instead.
    assign read_enable = issue && !matches_update && !matches_write;

    always_ff @(posedge control_clk) begin
        if (restart) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= issue;
        end
    end

    // Keep the word source one-hot and the half in this bank, so the
    // selects of the 64-bit word have a small fanout after the macro read.
    logic [3:0] select_macro;
    logic       update_half;
    logic       update_low;
    logic       update_high;

    always_ff @(posedge control_clk) begin
        select_write <= matches_update;
        select_delay <= !matches_update && matches_write;
        for (int m = 0; m < 4; m++) begin
            select_macro[m] <= !matches_update && !matches_write && issue_macro == 2'(m);
        end
        update_half <= issue_half;
        update_low <= issue_low;
        update_high <= issue_high;
    end

    // connect the four macros
    localparam logic [63:0] CLEAR_WORD = {6'h3f, 26'd0, 6'h3f, 26'd0};

    logic             write_half;
    logic [3:0]       macro_half;
    logic [6:0]       table_address;
    logic [63:0]      table_data;
    logic [3:0]       macro_write_enable;
    logic [3:0][6:0]  macro_write_address;
    logic [3:0][63:0] macro_write_mask;
    logic [3:0][63:0] macro_write_data;
    logic [3:0][63:0] macro_read_data;
    logic [63:0]      write_data_word;

    // The clear marks every pair as having no word yet, with a fill count of
    // 63 in both halves. The pointers are not read while the count is 63, so
    // the clear drives only twelve data bits.
    assign table_address = clear ? clear_word : write_word;
    assign table_data = write_data_word | (clear ? CLEAR_WORD : 64'd0);

    for (genvar m = 0; m < 4; m++) begin : g_macro
        assign macro_write_address[m] = table_address;
        assign macro_write_data[m] = table_data;
        assign macro_write_enable[m] = macro_clear[m] || (write_valid && write_macro == 2'(m));

        always_comb begin
            if (macro_clear[m]) begin
                macro_write_mask[m] = '1;
            end else if (macro_half[m]) begin
                macro_write_mask[m] = {{32{1'b1}}, 32'd0};
            end else begin
                macro_write_mask[m] = {32'd0, {32{1'b1}}};
            end
        end

        tbn_regfile_128x64 u_table (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_window   (read_window && issue_macro == 2'(m)),
            .read_enable   (read_enable && issue_macro == 2'(m)),
            .read_address  (issue_word),
            .read_data     (macro_read_data[m]),
            .write_enable  (macro_write_enable[m]),
            .write_address (macro_write_address[m]),
            .write_mask    (macro_write_mask[m]),
            .write_data    (macro_write_data[m])
        );
    end

    // select the newest word and the record of the pair
    logic [63:0] delay_word;
    logic [63:0] base_word;
    logic [31:0] record;
    logic [25:0] pointer;
    logic [5:0]  fill;
    logic        untouched;
    logic [25:0] place;
    logic [31:0] next_record;
    logic [63:0] next_word;

    always_comb begin
        base_word = ({64{select_write}} & write_data_word) | ({64{select_delay}} & delay_word);
        for (int m = 0; m < 4; m++) begin
            base_word = base_word | ({64{select_macro[m]}} & macro_read_data[m]);
        end
    end

    assign record = update_half ? base_word[63:32] : base_word[31:0];
    assign pointer = record[25:0];
    assign fill = record[31:26];
    assign untouched = fill == 6'h3F;
    assign update_full = update_valid && !update_end && !untouched && fill == link_fill;
    assign place = untouched ? {8'd0, first_index} : pointer;

    // A list word takes two entry places, and every block starts at an even
    // index, so the pointer moves by two.
    always_comb begin
        if (update_full) begin
            next_record = {6'd0, heap_block};
        end else if (untouched) begin
            next_record = {6'(first_place) + 6'd1, 8'd0, first_index[17:1] + 17'd1, 1'b0};
        end else begin
            next_record = {fill + 6'd1, pointer[25:1] + 25'd1, 1'b0};
        end
    end

    assign next_word = update_half ? {next_record, base_word[31:0]} : {base_word[63:32], next_record};

    // register the word and the list word
    logic        write_clk;
    logic        delay_clk;
    logic [24:0] write_index;
    logic        write_full;
    logic        write_low;
    logic        write_high;

    tbn_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_word <= next_word;
        write_half <= update_half;
        write_index <= place[25:1];
        write_full <= update_full;
        write_low <= update_low || update_end;
        write_high <= update_high || update_end;
    end

    // Keep one register a macro, since synthesis merges equal bits of one register.
    for (genvar m = 0; m < 4; m++) begin : g_half
        always_ff @(posedge write_clk) begin
            macro_half[m] <= update_half;
        end
    end

    always_ff @(posedge control_clk) begin
        if (restart) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= update_valid;
        end
    end

    tbn_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_word <= write_data_word;
    end

    // The link is the new record's pointer, so it is taken from the word.
    logic [25:0] link_index;

    assign link_index = write_half ? write_data_word[57:32] : write_data_word[25:0];

    // Places of list words are even.
    logic unused_place;

    assign unused_place = place[0];

    // check that an issue falls in the read window
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(issue && !read_window));
        end
    end

    if (ODD) begin : g_link
        // The link word follows the word that fills place BLOCK_ENTRIES - 2.
        assign entry_valid = write_valid && write_full;
        assign entry.word_index = write_index + 25'd1;
        assign entry.link = 1'b1;
        assign entry.low = 1'b1;
        assign entry.high = 1'b1;
        assign entry.payload = {4'd0, link_index};
        assign entry_tiles = 2'b00;

        logic unused_list;

        assign unused_list = ^{write_low, write_high, write_entry};
    end else begin : g_list
        assign entry_valid = write_valid;
        assign entry.word_index = write_index;
        assign entry.link = 1'b0;
        assign entry.low = write_low;
        assign entry.high = write_high;
        assign entry.payload = {write_entry[31:26], write_entry[23:0]};
        assign entry_tiles = {write_high, write_low};

        logic unused_link;

        assign unused_link = ^{write_full, link_index, write_entry[25:24]};
    end

endmodule
