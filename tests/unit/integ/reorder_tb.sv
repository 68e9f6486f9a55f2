// Reorder buffer unit bench

`timescale 1ns / 1ps

module reorder_tb;

    import tbn_pkg::*;

    localparam int PRIMITIVES = 600;
    localparam int PLACES = 6;

    logic       clk = 1'b0;
    logic       reset;
    logic       slot_available;
    logic [4:0] next_slot;
    logic       reserve;
    logic       event_valid;
    logic [4:0] event_slot;
    logic [2:0] event_position;
    logic       event_has_triangle;
    triangle_t  event_triangle;
    logic       event_done;
    logic       triangle_valid;
    triangle_t  triangle;
    logic       triangle_ready;
    logic       idle;

    tbn_reorder u_reorder (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .slot_available     (slot_available),
        .next_slot          (next_slot),
        .reserve            (reserve),
        .event_valid        (event_valid),
        .event_slot         (event_slot),
        .event_position     (event_position),
        .event_has_triangle (event_has_triangle),
        .event_triangle     (event_triangle),
        .event_done         (event_done),
        .triangle_valid     (triangle_valid),
        .triangle           (triangle),
        .triangle_ready     (triangle_ready),
        .idle               (idle)
    );

    always #0.625 clk = !clk;

    // primitive_index plans: events per primitive_index, which carry a triangle, and the data
    int        plan_events [PRIMITIVES];
    logic      plan_has [PRIMITIVES][PLACES];
    triangle_t plan_data [PRIMITIVES][PLACES];
    int        plan_slot [PRIMITIVES];
    int        plan_sent [PRIMITIVES];

    // expected output order
    triangle_t expected [PRIMITIVES * PLACES];
    int        expected_total;
    int        received;
    int        errors;
    int        passed;
    int        failed;

    // output check
    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && triangle_valid && triangle_ready) begin
            if ($isunknown(triangle)) begin
                $display("  error: unknown triangle data at output %0d", received);
                errors = errors + 1;
            end else if (received >= expected_total) begin
                $display("  error: unexpected triangle %h", triangle);
                errors = errors + 1;
            end else if (triangle !== expected[received]) begin
                $display("  error: triangle %0d is %h, expected %h", received, triangle, expected[received]);
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    // Advance one cycle; inputs change and outputs are read just after the edge
    task automatic step;
        @(posedge clk);
        #0.1;
    endtask

    function automatic triangle_t random_triangle(input int primitive_index, input int place);
        triangle_t value;
        for (int word = 0; word < 7; word++) begin
            value[32*word +: 32] = $urandom;
        end
        value.tag = 24'(primitive_index * 8 + place);
        return value;
    endfunction

    // Plan a primitive_index: an unclipped triangle, a culled or rejected one, or a fan
    task automatic plan_primitive(input int primitive_index, input int slot);
        int kind;
        kind = $urandom_range(0, 9);
        plan_slot[primitive_index] = slot;
        plan_sent[primitive_index] = 0;
        for (int place = 0; place < PLACES; place++) begin
            plan_has[primitive_index][place] = 1'b0;
            plan_data[primitive_index][place] = random_triangle(primitive_index, place);
        end
        if (kind < 5) begin
            plan_events[primitive_index] = 1;
            plan_has[primitive_index][0] = 1'b1;
        end else if (kind < 7) begin
            plan_events[primitive_index] = 1;
        end else begin
            plan_events[primitive_index] = $urandom_range(1, PLACES);
            for (int place = 0; place < plan_events[primitive_index]; place++) begin
                plan_has[primitive_index][place] = $urandom_range(0, 3) != 0;
            end
        end
        for (int place = 0; place < plan_events[primitive_index]; place++) begin
            if (plan_has[primitive_index][place]) begin
                expected[expected_total] = plan_data[primitive_index][place];
                expected_total = expected_total + 1;
            end
        end
    endtask

    task automatic send_event(input int primitive_index);
        int place;
        place = plan_sent[primitive_index];
        event_valid <= 1'b1;
        event_slot <= 5'(plan_slot[primitive_index]);
        event_position <= 3'(place);
        event_has_triangle <= plan_has[primitive_index][place];
        event_triangle <= plan_data[primitive_index][place];
        event_done <= place == plan_events[primitive_index] - 1;
        plan_sent[primitive_index] = place + 1;
    endtask

    task automatic clear_event;
        event_valid <= 1'b0;
        event_slot <= 'x;
        event_position <= 'x;
        event_has_triangle <= 'x;
        event_triangle <= 'x;
        event_done <= 'x;
    endtask

    task automatic reset_unit;
        reset <= 1'b1;
        reserve <= 1'b0;
        triangle_ready <= 1'b0;
        clear_event();
        repeat (3) step();
        reset <= 1'b0;
        step();
        expected_total = 0;
        received = 0;
    endtask

    task automatic report(input string name);
        if (errors == 0) begin
            $display("PASS %s", name);
            passed = passed + 1;
        end else begin
            $display("FAIL %s (%0d errors)", name, errors);
            failed = failed + 1;
        end
        errors = 0;
    endtask

    // Random traffic: slots reserved in order, events from any open primitive_index
    task automatic random_traffic(input int ready_percent, input int event_percent);
        int reserved;
        int oldest_open;
        int cooldown;
        int choice;
        int timeout;
        int max_reserved_seen;

        reserved = 0;
        oldest_open = 0;
        cooldown = 0;
        timeout = 0;
        max_reserved_seen = 0;
        while ((received < expected_total || reserved < PRIMITIVES || !idle) && timeout < 200000) begin
            // setup side, at most one event every two cycles, any open primitive_index
            while (oldest_open < reserved && plan_sent[oldest_open] == plan_events[oldest_open]) begin
                oldest_open = oldest_open + 1;
            end
            if (cooldown == 0 && oldest_open < reserved && $urandom_range(0, 99) < event_percent) begin
                choice = oldest_open + $urandom_range(0, reserved - oldest_open - 1);
                while (plan_sent[choice] == plan_events[choice]) begin
                    choice = choice + 1;
                    if (choice == reserved) begin
                        choice = oldest_open;
                    end
                end
                send_event(choice);
                cooldown = 1;
            end else begin
                clear_event();
                if (cooldown > 0) begin
                    cooldown = cooldown - 1;
                end
            end

            // assembly side
            if (slot_available && reserved < PRIMITIVES && $urandom_range(0, 99) < 60) begin
                reserve <= 1'b1;
                plan_primitive(reserved, int'(next_slot));
                reserved = reserved + 1;
            end else begin
                reserve <= 1'b0;
            end

            // binner side
            triangle_ready <= $urandom_range(0, 99) < ready_percent;
            step();
            if (u_reorder.reserved_count > max_reserved_seen) begin
                max_reserved_seen = u_reorder.reserved_count;
            end
            timeout = timeout + 1;
        end
        reserve <= 1'b0;
        clear_event();
        triangle_ready <= 1'b0;
        step();
        if (timeout >= 200000) begin
            $display("  error: traffic did not drain, %0d of %0d triangles", received, expected_total);
            errors = errors + 1;
        end
        if (received != expected_total) begin
            $display("  error: %0d triangles received, %0d expected", received, expected_total);
            errors = errors + 1;
        end
        $display("  %0d primitives, %0d triangles in %0d cycles, up to %0d slots reserved", PRIMITIVES, expected_total, timeout, max_reserved_seen);
    endtask

    // macro accesses, for the bypass checks
    int macro_writes;

    always @(posedge clk) begin
        if (!reset && u_reorder.macro_enable && u_reorder.write_now) begin
            macro_writes <= macro_writes + 1;
        end
    end

    initial begin
        passed = 0;
        failed = 0;
        errors = 0;
        cycle = 0;
        macro_writes = 0;

        // isolated triangle: bypass with one cycle of latency
        $display("reorder: bypass of an isolated triangle");
        reset_unit();
        reserve <= 1'b1;
        plan_events[0] = 1;
        plan_has[0][0] = 1'b1;
        plan_data[0][0] = random_triangle(0, 0);
        plan_slot[0] = int'(next_slot);
        plan_sent[0] = 0;
        expected[0] = plan_data[0][0];
        expected_total = 1;
        step();
        reserve <= 1'b0;
        triangle_ready <= 1'b1;
        repeat (3) step();
        macro_writes = 0;
        send_event(0);
        step();
        clear_event();
                if (!triangle_valid) begin
            $display("  error: triangle not valid in the cycle after its event");
            errors = errors + 1;
        end
        step();
                if (macro_writes != 0) begin
            $display("  error: bypassed triangle was written to the macros");
            errors = errors + 1;
        end
        step();
                if (received != 1 || !idle) begin
            $display("  error: received %0d, idle %0b", received, idle);
            errors = errors + 1;
        end
        report("bypass");

        // three slots completed newest first, released oldest first
        $display("reorder: out-of-order completion of three slots");
        reset_unit();
        for (int primitive_index = 0; primitive_index < 3; primitive_index++) begin
            reserve <= 1'b1;
            plan_slot[primitive_index] = int'(next_slot);
            plan_sent[primitive_index] = 0;
            plan_events[primitive_index] = 2;
            for (int place = 0; place < PLACES; place++) begin
                plan_has[primitive_index][place] = place < 2;
                plan_data[primitive_index][place] = random_triangle(primitive_index, place);
            end
            expected[2 * primitive_index] = plan_data[primitive_index][0];
            expected[2 * primitive_index + 1] = plan_data[primitive_index][1];
            step();
        end
        expected_total = 6;
        reserve <= 1'b0;
        triangle_ready <= 1'b1;
        for (int primitive_index = 2; primitive_index >= 0; primitive_index--) begin
            for (int place = 0; place < 2; place++) begin
                send_event(primitive_index);
                step();
                clear_event();
                repeat (3) step();
                if (primitive_index > 0 && received != 0) begin
                    $display("  error: a triangle left before the oldest slot was complete");
                    errors = errors + 1;
                end
            end
        end
        repeat (30) step();
        if (received != 6 || !idle) begin
            $display("  error: received %0d of 6, idle %0b", received, idle);
            errors = errors + 1;
        end
        report("out-of-order completion");

        // fan with culled places, binner stalled, so every triangle is stored
        $display("reorder: fan with empty places behind a stalled binner");
        reset_unit();
        reserve <= 1'b1;
        plan_slot[0] = int'(next_slot);
        plan_sent[0] = 0;
        plan_events[0] = 6;
        for (int place = 0; place < PLACES; place++) begin
            plan_has[0][place] = place != 1 && place != 4;
            plan_data[0][place] = random_triangle(0, place);
        end
        expected[0] = plan_data[0][0];
        expected[1] = plan_data[0][2];
        expected[2] = plan_data[0][3];
        expected[3] = plan_data[0][5];
        expected_total = 4;
        step();
        reserve <= 1'b0;
        for (int place = 0; place < PLACES; place++) begin
            send_event(0);
            step();
            clear_event();
            step();
        end
        repeat (5) step();
        triangle_ready <= 1'b1;
        repeat (30) step();
        if (received != 4 || !idle) begin
            $display("  error: received %0d of 4, idle %0b", received, idle);
            errors = errors + 1;
        end
        report("fan order");

        // next triangle of the oldest slot arrives while its stored one is read back
        $display("reorder: event in the cycle that a stored triangle arrives from the macros");
        reset_unit();
        for (int primitive_index = 0; primitive_index < 3; primitive_index++) begin
            reserve <= 1'b1;
            plan_slot[primitive_index] = int'(next_slot);
            plan_sent[primitive_index] = 0;
            plan_events[primitive_index] = primitive_index == 2 ? 2 : 1;
            for (int place = 0; place < PLACES; place++) begin
                plan_has[primitive_index][place] = place < plan_events[primitive_index];
                plan_data[primitive_index][place] = random_triangle(primitive_index, place);
            end
            step();
        end
        reserve <= 1'b0;
        expected[0] = plan_data[0][0];
        expected[1] = plan_data[1][0];
        expected[2] = plan_data[2][0];
        expected[3] = plan_data[2][1];
        expected_total = 4;

        // fill the output register and the waiting register, then store one
        for (int primitive_index = 0; primitive_index < 3; primitive_index++) begin
            send_event(primitive_index);
            step();
            clear_event();
            step();
        end
        if (u_reorder.head_places == '0) begin
            $display("  error: third triangle was not stored");
            errors = errors + 1;
        end
        repeat (4) step();
        triangle_ready <= 1'b1;
        #0.1;
        for (int wait_cycle = 0; wait_cycle < 20; wait_cycle++) begin
            if (u_reorder.read_second) begin
                break;
            end
            step();
        end
        step();
        if (!u_reorder.high_arrive) begin
            $display("  error: no stored triangle arriving from the macros");
            errors = errors + 1;
        end
        send_event(2);
        step();
        clear_event();
        repeat (10) step();
        if (received != 4 || !idle) begin
            $display("  error: received %0d of 4, idle %0b", received, idle);
            errors = errors + 1;
        end
        report("event during a read");

        // full buffer: slot_available falls at 21 reservations
        $display("reorder: all %0d slots reserved", ROB_SLOTS);
        reset_unit();
        for (int primitive_index = 0; primitive_index < ROB_SLOTS; primitive_index++) begin
            reserve <= 1'b1;
            step();
        end
        reserve <= 1'b0;
                if (slot_available) begin
            $display("  error: slot_available high with every slot reserved");
            errors = errors + 1;
        end
        report("slot limit");

        // random traffic at several binner and setup rates
        $display("reorder: random traffic, binner always ready");
        reset_unit();
        random_traffic(100, 50);
        report("random, ready 100 percent");

        $display("reorder: random traffic, binner ready 30 percent");
        reset_unit();
        random_traffic(30, 90);
        report("random, ready 30 percent");

        $display("reorder: random traffic, events every second cycle");
        reset_unit();
        random_traffic(70, 100);
        report("random, dense events");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
