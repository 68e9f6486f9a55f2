// Binner start search: start value sum

module tbn_binner_search_add #(
    parameter int WIDTH = 41
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    // The add is a module of its own, so that synthesis maps it apart from
    // the search's other logic, where it folded the add into one chain of
    // about 30 cells.
    assign sum = a + b;

endmodule
