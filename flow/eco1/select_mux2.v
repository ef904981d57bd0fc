// The ECO's synthesis maps each trigger's count select to one sky130_fd_sc_hd__mux2_1 a bit, ahead of the
// technology mapping: three nand2 cells and an inverted select a bit, as the mapper gives them, take three times the
// cells and nets of the select in the spine, where the start's wires leave little room.
(* techmap_celltype = "$mux" *)
module select_mux2 #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input              S,
  output [WIDTH-1:0] Y
);
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : select_bit
      sky130_fd_sc_hd__mux2_1 select_cell (
        .A0(A[i]),
        .A1(B[i]),
        .S (S),
        .X (Y[i])
      );
    end
  endgenerate
endmodule
