// Tile table bank

module tbn_binner_bank
    import tbn_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // table clear
    input  logic         clear,
    input  logic [6:0]   clear_word,

    // issue
    input  logic         issue,
    input  logic [1:0]   issue_macro,
    input  logic [6:0]   issue_word,
    input  logic         issue_half,
    input  logic         issue_matches_update,
    input  logic         issue_matches_write,

    // update, one cycle after issue
    input  logic         update_end,
    input  logic [17:0]  first_index,
    input  logic [5:0]   link_fill,
    input  logic [25:0]  heap_block,
    output logic         update_valid,
    output logic         update_full,

    // write, two cycles after issue
    input  logic [1:0]   write_macro,
    input  logic [6:0]   write_word,
    input  logic         write_half,
    input  logic [31:0]  write_entry,
    output logic         entry_valid,
    output entry_write_t entry
);

    // skip the read when a newer word is in flight
    logic read_enable;
    logic select_write;
    logic select_delay;
    logic matches_update;
    logic matches_write;
    logic write_valid;

    assign matches_update = issue_matches_update && update_valid;
    assign matches_write = issue_matches_write && write_valid;

    // Never read a word while it is written, because the macro returns an
    // unknown word then. The update in flight supplies it instead.
    assign read_enable = issue && !matches_update && !matches_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= issue;
        end
    end

    // Keep the word source one-hot and the half in this bank, so the
    // selects of the 64-bit word have a small fanout after the macro read.
    logic [3:0] select_macro;
    logic       update_half;

    always_ff @(posedge clk) begin
        select_write <= matches_update;
        select_delay <= !matches_update && matches_write;
        for (int m = 0; m < 4; m++) begin
            select_macro[m] <= !matches_update && !matches_write && issue_macro == 2'(m);
        end
        update_half <= issue_half;
    end

    // connect the four macros
    logic [3:0]       macro_write_enable;
    logic [6:0]       macro_write_address;
    logic [63:0]      macro_write_mask;
    logic [63:0]      macro_write_data;
    logic [3:0][63:0] macro_read_data;
    logic [63:0]      write_data_word;

    assign macro_write_address = clear ? clear_word : write_word;
    always_comb begin
        if (clear) begin
            macro_write_mask = '1;
        end else if (write_half) begin
            macro_write_mask = {{32{1'b1}}, 32'd0};
        end else begin
            macro_write_mask = {32'd0, {32{1'b1}}};
        end
    end

    assign macro_write_data = clear ? '1 : write_data_word;

    for (genvar m = 0; m < 4; m++) begin : g_macro
        assign macro_write_enable[m] = clear || (write_valid && write_macro == 2'(m));

        tbn_regfile_128x64 u_table (
            .clk           (clk),
            .read_enable   (read_enable && issue_macro == 2'(m)),
            .read_address  (issue_word),
            .read_data     (macro_read_data[m]),
            .write_enable  (macro_write_enable[m]),
            .write_address (macro_write_address),
            .write_mask    (macro_write_mask),
            .write_data    (macro_write_data)
        );
    end

    // select the newest word and the record of the tile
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

    // A first block starts at an even index, so its second place is the
    // start with bit 0 set.
    always_comb begin
        if (update_full) begin
            next_record = {6'd0, heap_block};
        end else if (untouched) begin
            next_record = {6'd1, 8'd0, first_index[17:1], 1'b1};
        end else begin
            next_record = {fill + 6'd1, pointer + 26'd1};
        end
    end

    assign next_word = update_half ? {next_record, base_word[31:0]} : {base_word[63:32], next_record};

    // register the word and the entry
    logic        write_clk;
    logic        delay_clk;
    logic [24:0] write_index;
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
        write_index <= place[25:1];
        write_low <= update_full || !place[0];
        write_high <= update_full || place[0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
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
    logic [31:0] low_data;
    logic [31:0] high_data;

    assign link_index = write_half ? write_data_word[57:32] : write_data_word[25:0];
    assign low_data = write_low ? write_entry : 32'd0;

    always_comb begin
        if (write_low && write_high) begin
            high_data = {2'b11, 4'd0, link_index};
        end else if (write_high) begin
            high_data = write_entry;
        end else begin
            high_data = 32'd0;
        end
    end

    assign entry_valid = write_valid;
    assign entry.word_index = write_index;
    assign entry.data = {high_data, low_data};
    assign entry.strobe = {{4{write_high}}, {4{write_low}}};

endmodule
