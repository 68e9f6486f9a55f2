// Vertex batch buffer

module tbn_vertex_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // vertex port
    input  logic         vtx_valid,
    output logic         vtx_ready_raw,
    input  logic [7:0]   vtx_slot,
    input  logic [127:0] vtx_pos,
    input  logic         vtx_last,

    // assembly
    output logic         batch_ready,
    output logic         next_batch_ready,
    input  logic         read_valid,
    input  logic [7:0]   read_slot,
    output logic [127:0] read_data,
    input  logic         batch_release
);

    typedef enum logic [1:0] {
        BANK_EMPTY,
        BANK_FILLING,
        BANK_CLOSED,
        BANK_READING
    } bank_state_t;

    bank_state_t [1:0] bank_state;
    bank_state_t [1:0] bank_state_next;
    logic        fill_bank;
    logic        fill_bank_next;
    logic        read_bank;
    logic        read_bank_next;
    logic        data_bank;
    logic        vertex_write;

    // compute the next bank states
    assign vertex_write = vtx_valid && vtx_ready_raw;

    always_comb begin
        bank_state_next = bank_state;
        fill_bank_next = fill_bank;
        read_bank_next = read_bank;

        if (vertex_write) begin
            if (vtx_last) begin
                bank_state_next[fill_bank] = BANK_CLOSED;
                fill_bank_next = !fill_bank;
            end else begin
                bank_state_next[fill_bank] = BANK_FILLING;
            end
        end

        if (batch_release) begin
            bank_state_next[read_bank] = BANK_EMPTY;
            read_bank_next = !read_bank;
        end else if (read_valid) begin
            bank_state_next[read_bank] = BANK_READING;
        end
    end

    // The ready outputs are registered from the next state, so the port sees
    // a flop and the assembly sees the new read bank right after a release.
    // Without a write or a read the next state is the state, so the gate
    // opens only for those and for reset.
    logic control_clk;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (reset || vtx_valid || read_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reset) begin
            bank_state <= {BANK_EMPTY, BANK_EMPTY};
            fill_bank <= 1'b0;
            read_bank <= 1'b0;
            vtx_ready_raw <= 1'b1;
            batch_ready <= 1'b0;
            next_batch_ready <= 1'b0;
        end else begin
            bank_state <= bank_state_next;
            fill_bank <= fill_bank_next;
            read_bank <= read_bank_next;
            vtx_ready_raw <= bank_state_next[fill_bank_next] == BANK_EMPTY || bank_state_next[fill_bank_next] == BANK_FILLING;
            batch_ready <= bank_state_next[read_bank_next] == BANK_CLOSED || bank_state_next[read_bank_next] == BANK_READING;
            next_batch_ready <= bank_state_next[!read_bank_next] == BANK_CLOSED;
        end
    end

    // write the fill bank, read the oldest closed bank
    logic [127:0] bank_read_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic fill_target;
        logic write_here;
        logic read_here;

        assign fill_target = fill_bank == 1'(bank) && vtx_ready_raw;
        assign write_here = vertex_write && fill_bank == 1'(bank);
        assign read_here = read_valid && read_bank == 1'(bank);

        tbn_sram_256x128 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (write_here || read_here),
            .write      (write_here),
            .address    (fill_target ? vtx_slot : read_slot),
            .write_data (vtx_pos),
            .read_data  (bank_read_data[bank])
        );
    end

    // select the read data
    always_ff @(posedge control_clk) begin
        data_bank <= read_bank;
    end

    assign read_data = data_bank ? bank_read_data[1] : bank_read_data[0];

    // check that reads go to a closed batch only
    always_ff @(posedge clk) begin
        if (!reset && read_valid) begin
            assert (bank_state[read_bank] == BANK_CLOSED || bank_state[read_bank] == BANK_READING);
            assert (!(vertex_write && fill_bank == read_bank));
        end
    end

endmodule
