// Binner start search: the choice of quadrant
//
// The first touched quadrant in the order upper left, upper right, lower left,
// lower right. The lower right quadrant is the choice when no other is
// touched, so its own test is not read.
module tbn_binner_search_choice (
    input  logic [2:0] touched,
    output logic [1:0] choice
);

    always_comb begin
        if (touched[0]) begin
            choice = 2'd0;
        end else if (touched[1]) begin
            choice = 2'd1;
        end else if (touched[2]) begin
            choice = 2'd2;
        end else begin
            choice = 2'd3;
        end
    end

endmodule
