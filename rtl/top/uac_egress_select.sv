// Next beat of the egress register bank: the fresh beat while out_ready is high, else the
// held one. Synthesis keeps this module whole, so out_ready reaches every bank flop through
// its buffer tree and one mux. Flattened, synthesis folded the held beat back into a load
// enable and a synchronous reset on the bank, which put four gates between out_ready and
// each flop (runs top-10 and top-11: setup -44.1 and -97.5 ps at SS, all from out_ready).
(* keep_hierarchy *)
module uac_egress_select (
  input  logic         select,
  input  logic [132:0] fresh,
  input  logic [132:0] held,
  output logic [132:0] next
);

  assign next = select ? fresh : held;

endmodule
