(* techmap_celltype = "$_SDFF_[NP][NP][01]_" *)
module sync_reset_flop (input C, input R, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] EDGE = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] LEVEL = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] VALUE = _TECHMAP_CELLTYPE_[15:8];

  wire next;

  \$__sync_reset_gate #(.ACTIVE_LOW(LEVEL == "N"), .VALUE(VALUE == "1")) reset_gate (.G(D), .R(R), .Y(next));

  (* techmap_chtype = {"$_DFF_", EDGE, "_"} *)
  _TECHMAP_PLACEHOLDER_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// reset over enable
(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module sync_reset_enable_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] EDGE = _TECHMAP_CELLTYPE_[39:32];
  localparam [7:0] LEVEL = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] VALUE = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE = _TECHMAP_CELLTYPE_[15:8];

  wire held;
  wire next;

  \$_MUX_ enable_mux (.A(ENABLE == "P" ? Q : D), .B(ENABLE == "P" ? D : Q), .S(E), .Y(held));
  \$__sync_reset_gate #(.ACTIVE_LOW(LEVEL == "N"), .VALUE(VALUE == "1")) reset_gate (.G(held), .R(R), .Y(next));

  (* techmap_chtype = {"$_DFF_", EDGE, "_"} *)
  _TECHMAP_PLACEHOLDER_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// enable over reset
// The reset acts only in enabled cycles, so the gate takes the reset and the
// enable together.
(* techmap_celltype = "$_SDFFCE_[NP][NP][01][NP]_" *)
module sync_reset_gated_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] EDGE = _TECHMAP_CELLTYPE_[39:32];
  localparam [7:0] LEVEL = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] VALUE = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE = _TECHMAP_CELLTYPE_[15:8];

  wire held;
  wire enable_high;
  wire reset_high;
  wire reset_enabled;
  wire next;

  \$_MUX_ enable_mux (.A(ENABLE == "P" ? Q : D), .B(ENABLE == "P" ? D : Q), .S(E), .Y(held));
  \$_XOR_ enable_level (.A(E), .B(ENABLE == "N"), .Y(enable_high));
  \$_XOR_ reset_level (.A(R), .B(LEVEL == "N"), .Y(reset_high));
  \$_AND_ reset_and_enable (.A(reset_high), .B(enable_high), .Y(reset_enabled));
  \$__sync_reset_gate #(.ACTIVE_LOW(0), .VALUE(VALUE == "1")) reset_gate (.G(held), .R(reset_enabled), .Y(next));

  (* techmap_chtype = {"$_DFF_", EDGE, "_"} *)
  _TECHMAP_PLACEHOLDER_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// kit gate by reset value and level
module \$__sync_reset_gate (input G, input R, output Y);
  parameter ACTIVE_LOW = 0;
  parameter VALUE = 0;

  wire inverted;

  \$_NOT_ invert (.A(G), .Y(inverted));

  generate
    if (!VALUE && ACTIVE_LOW)
      AND2x2_ASAP7_75t_R gate (.A(G), .B(R), .Y(Y));
    else if (!VALUE)
      NOR2x1_ASAP7_75t_R gate (.A(inverted), .B(R), .Y(Y));
    else if (ACTIVE_LOW)
      NAND2x1_ASAP7_75t_R gate (.A(inverted), .B(R), .Y(Y));
    else
      OR2x2_ASAP7_75t_R gate (.A(G), .B(R), .Y(Y));
  endgenerate
endmodule
