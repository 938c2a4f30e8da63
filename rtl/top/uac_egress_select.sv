// Next state of the egress skid control: the candidate for a loading bank while out_ready is
// high, else the one for a stalled bank. Synthesis keeps this module whole, so out_ready
// reaches each control flop through its buffer and one mux. Flattened, synthesis folds the
// select back into the control logic, which put four gates between out_ready and each flop
// (runs top-10 and top-11: setup -44.1 and -97.5 ps at SS, all from out_ready).
(* keep_hierarchy *)
module uac_egress_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] fresh,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] next
);

  assign next = select ? fresh : held;

endmodule
