// List writer

module tbn_list_writer
    import tbn_pkg::*;
#(
    parameter int DEPTH = LIST_DEPTH
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  config_t            configuration,
    input  logic               frame_start,
    input  logic               resume,
    input  logic               end_walk_start,

    // list words from the binner, one queue per bank
    input  logic [3:0]         entry_valid,
    input  list_word_t [3:0]   entry,
    output logic [3:0][FREE_WIDTH-1:0] entry_free,

    // clip records
    input  logic               record_valid,
    input  memory_write_t      record_write,
    output logic               record_ready,

    // list-write port
    input  logic               lw_credit,
    output logic               lw_valid,
    output logic [31:0]        lw_addr,
    output logic [63:0]        lw_data,
    output logic [7:0]         lw_strb,

    // status
    output logic               credits_full,
    output logic               queues_empty
);

    localparam int QUEUES = 4;
    localparam int SOURCES = QUEUES + 1;
    localparam int RECORD = QUEUES;

    // The frame controls reach every unit, but this one needs none of them.
    logic unused_controls;

    assign unused_controls = ^{frame_start, resume, end_walk_start, configuration};

    // queue the words of each bank
    logic [QUEUES-1:0]   head_valid;
    list_word_t          head [QUEUES];
    logic [QUEUES-1:0]   pop;

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        tbn_list_queue #(
            .DEPTH (DEPTH)
        ) u_queue (
            .clk        (clk),
            .reset      (reset),
            .scan_en    (scan_en),
            .push       (entry_valid[q]),
            .push_word  (entry[q]),
            .free       (entry_free[q]),
            .head_valid (head_valid[q]),
            .head       (head[q]),
            .pop        (pop[q])
        );
    end

    // Clock the control registers through one gate that opens on reset, on a
    // returned credit and while a word or a record waits or is on the port.
    logic control_enable;
    logic control_clk;

    assign control_enable = reset || lw_credit || record_valid || head_valid != '0 || lw_valid;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // count the credits
    logic [3:0] credits;
    logic       credit_available;
    logic       send;

    assign credit_available = credits != 4'd0;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            credits <= 4'(LW_CREDITS);
        end else begin
            credits <= credits - 4'(send) + 4'(lw_credit);
        end
    end

    assign credits_full = credits == 4'(LW_CREDITS);

    // take turns among the queues and the clip records
    logic [2:0]          turn;
    logic [QUEUES-1:0]   ahead_of_record;
    logic                record_fire;
    logic                queue_grant_valid;
    logic [1:0]          queue_grant;

    // Record ready depends on the queues and the turn only, never on
    // record_valid, so the clipper sees no path back through it.
    function automatic int source_at(input logic [2:0] first, input int step);
        return (int'(first) + step) % SOURCES;
    endfunction

    logic               record_reached;
    logic [SOURCES-1:0] request;

    assign request = {1'b0, head_valid};

    // Index the queues with an unsigned value, so that simulation and
    // synthesis read queues 2 and 3 alike.
    always_comb begin
        ahead_of_record = '0;
        record_reached = 1'b0;
        for (int step = 0; step < SOURCES; step++) begin
            if (source_at(turn, step) == RECORD) begin
                record_reached = 1'b1;
            end
            for (int q = 0; q < QUEUES; q++) begin
                if (!record_reached && source_at(turn, step) == q) begin
                    ahead_of_record[q] = 1'b1;
                end
            end
        end
    end

    assign record_ready = credit_available && (head_valid & ahead_of_record) == '0;
    assign record_fire = record_valid && record_ready;

    always_comb begin
        queue_grant_valid = 1'b0;
        queue_grant = '0;
        for (int step = 0; step < SOURCES; step++) begin
            if (!queue_grant_valid && request[source_at(turn, step)]) begin
                queue_grant_valid = 1'b1;
                queue_grant = 2'(source_at(turn, step));
            end
        end
    end

    assign send = record_fire || (credit_available && queue_grant_valid);

    always_comb begin
        pop = '0;
        if (credit_available && queue_grant_valid && !record_fire) begin
            pop[queue_grant] = 1'b1;
        end
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            turn <= '0;
        end else if (record_fire) begin
            turn <= 3'd0;
        end else if (send) begin
            turn <= queue_grant == 2'(QUEUES - 1) ? 3'(RECORD) : 3'(queue_grant) + 3'd1;
        end
    end

    // form the write of the granted head
    list_word_t  granted;
    logic [31:0] granted_entry;
    logic [63:0] granted_data;
    logic [28:0] word_address;

    assign granted = head[queue_grant];
    assign granted_entry = {granted.payload[29:24], 2'b00, granted.payload[23:0]};
    assign word_address = configuration.list_base[31:3] + {4'd0, granted.word_index};

    // A link block starts at an even index, so the high half's link is the
    // index with bit 0 set.
    always_comb begin
        if (granted.link) begin
            granted_data = {6'b110000, granted.payload[25:1], 1'b1, 6'b110000, granted.payload[25:0]};
        end else begin
            granted_data[31:0] = granted.low ? granted_entry : NULL_ENTRY;
            granted_data[63:32] = granted.high ? granted_entry : NULL_ENTRY;
        end
    end

    // register the port outputs
    logic output_clk;

    tbn_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (record_fire) begin
            lw_addr <= record_write.address;
            lw_data <= record_write.data;
            lw_strb <= record_write.strobe;
        end else begin
            lw_addr <= {word_address, 3'b000};
            lw_data <= granted_data;
            lw_strb <= 8'hFF;
        end
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            lw_valid <= 1'b0;
        end else begin
            lw_valid <= send;
        end
    end

    assign queues_empty = head_valid == '0;

    // check the credit count
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(lw_credit && credits == 4'(LW_CREDITS) && !send));
        end
    end

endmodule
