// ============================================================================
// ufd_pe.sv
// Processing element of one site
// ============================================================================

module ufd_pe
  import ufd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Gated clocks of the element row
  input  logic              clk_w_root,
  input  logic              clk_w_grow,
  input  logic              clk_w_parity,
  input  logic              clk_o_root,
  input  logic              clk_o_grow,
  input  logic              clk_o_parity,
  input  logic              clk_p,
  input  logic              clk_history,
  input  logic              clk_correction,

  // Activity and edges
  input  logic              active,
  input  logic              boundary,
  input  logic              edge_sn,
  input  logic              edge_dgn,
  input  logic              edge_ss,
  input  logic              edge_dgs,

  // Layer pair
  input  logic              o_above,
  input  logic              w_top,
  input  logic              w_upper,
  input  logic              o_top,
  input  logic              expand_first,

  // Commands
  input  logic              root_ahead,
  input  logic              do_grow,
  input  logic              do_root,
  input  logic              do_parity,
  input  logic              do_sample,
  input  logic              do_commit,
  input  logic              do_clear,
  input  logic              do_drain,
  input  logic              do_swap,
  input  logic              do_rotate,
  input  logic              do_expand_shift,

  // Links
  output logic [LINK_W-1:0] link_out,
  input  logic [LINK_W-1:0] link_sn,
  input  logic [LINK_W-1:0] link_dgn,
  input  logic [LINK_W-1:0] link_ss,
  input  logic [LINK_W-1:0] link_dgs,

  // Transfer chain
  input  logic [REC_W-1:0]  chain_in,
  output logic [REC_W-1:0]  p_record,

  // Syndromes and corrections
  input  logic              syn_bit,
  output logic              expand_defect,
  output logic [2:0]        committed_sdb,
  output logic              change
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [ROOT_W-1:0] w_root;
  logic [2:0]        w_parent;
  logic [1:0]        w_grow;
  logic              w_defect;
  logic              w_par_up;
  logic              w_par_dn;
  logic              w_par_lat;
  logic              w_odd;

  logic [ROOT_W-1:0] o_root;
  logic [2:0]        o_parent;
  logic [1:0]        o_grow;
  logic              o_defect;
  logic              o_par_up;
  logic              o_par_dn;
  logic              o_par_lat;
  logic              o_odd;

  logic [ROOT_W-1:0] p_root;
  logic [2:0]        p_parent;
  logic [1:0]        p_grow;
  logic              p_defect;
  logic              p_par_up;
  logic              p_par_dn;
  logic              p_par_lat;
  logic              p_odd;

  logic [LAYERS-1:0] history;
  logic              last_syndrome;
  logic              carry;
  logic [3:0]        tentative;
  logic [3:0]        committed;
  logic              link_root;

  // Correction bit order
  localparam int S = 0;
  localparam int D = 1;
  localparam int B = 2;
  localparam int C = 3;

  // Link word fields
  localparam int LINK_GROW = 16;
  localparam int LINK_ODD  = 15;
  localparam int LINK_SUB  = 14;

  // Fields of layer O in the root field while the link carries parents
  localparam int LINK_O_ODD    = 7;
  localparam int LINK_O_SUB    = 6;
  localparam int LINK_O_PARENT = 3;

  // Roots offered by the lateral boundary in the window's upper and lower
  // layers. The top edge offers 0, and every root below the lower
  // boundary's belongs to a cluster deferred to the next window.
  localparam logic [ROOT_W-1:0] UPPER_BOUNDARY_ROOT = 14'd1;
  localparam logic [ROOT_W-1:0] LOWER_BOUNDARY_ROOT = 14'd2;

  function automatic logic fully_grown(logic [1:0] grow_a, logic [1:0] grow_b);
    return grow_a[1] | grow_b[1] | (grow_a[0] & grow_b[0]);
  endfunction

  // --------------------------------------------------------------------------
  // Records, subtree parity and link word
  // --------------------------------------------------------------------------

  logic [REC_W-1:0] o_record;
  logic             w_sub;
  logic             o_sub;

  assign o_record = {o_root, o_parent, o_grow, o_defect,
                     o_par_up, o_par_dn, o_par_lat, o_odd};
  assign p_record = {p_root, p_parent, p_grow, p_defect,
                     p_par_up, p_par_dn, p_par_lat, p_odd};

  assign w_sub = w_defect ^ w_par_up ^ w_par_dn ^ w_par_lat;
  assign o_sub = o_defect ^ o_par_up ^ o_par_dn ^ o_par_lat;

  // A local copy of the select keeps its fanout off the root hop.
  always_ff @(posedge clk) begin
    link_root <= root_ahead;
  end

  // Outside ROOT the root field carries the parents of both layers and the
  // subtree and cluster parity of O, so PARITY can also settle layer O.
  assign link_out = {w_grow, w_odd, w_sub,
                     link_root ? w_root
                               : {{(ROOT_W-8){1'b0}}, o_odd, o_sub, o_parent, w_parent}};

  // --------------------------------------------------------------------------
  // Growth
  // --------------------------------------------------------------------------

  logic       grow_step;
  logic [1:0] w_grow_next;

  assign grow_step   = w_odd & ~w_grow[1];
  assign w_grow_next = grow_step ? w_grow + 2'd1 : w_grow;

  // --------------------------------------------------------------------------
  // Root broadcast
  // --------------------------------------------------------------------------

  // Own root against the boundary, the top edge and O. The top offers 0,
  // so it wins wherever it is offered, and an edge wins a tie with O.
  logic              bnd_offer;
  logic              top_offer;
  logic              time_grown;
  logic              o_below_w;
  logic              w_below_o;
  logic              o_below_bnd;
  logic [ROOT_W-1:0] boundary_root;
  logic              bnd_take;
  logic              top_take;
  logic              time_take;
  logic              local_take;
  logic [ROOT_W-1:0] local_root;
  logic [2:0]        local_code;
  logic              o_take;

  assign bnd_offer   = boundary & w_grow[1];
  assign top_offer   = w_top & w_grow[1];
  assign time_grown  = fully_grown(w_grow, o_grow);
  assign o_below_w   = o_root < w_root;
  assign w_below_o   = w_root < o_root;
  assign boundary_root = w_upper ? UPPER_BOUNDARY_ROOT : LOWER_BOUNDARY_ROOT;
  assign o_below_bnd   = o_root < boundary_root;

  assign top_take   = top_offer & (w_root != '0);
  assign bnd_take   = bnd_offer & ~top_offer & (boundary_root < w_root)
                    & ~(time_grown & o_below_bnd);
  assign time_take  = time_grown & ~top_offer & o_below_w
                    & ~(bnd_offer & ~o_below_bnd);
  assign local_take = top_take | bnd_take | time_take;

  assign local_root = ({ROOT_W{bnd_take}}   & boundary_root)
                    | ({ROOT_W{time_take}}  & o_root)
                    | ({ROOT_W{~local_take}} & w_root);

  always_comb begin
    if (top_take)
      local_code = PAR_UP;
    else if (bnd_take)
      local_code = PAR_BND;
    else
      local_code = o_above ? PAR_UP : PAR_DN;
  end

  assign o_take = time_grown & w_below_o;

  // Neighbor keys, an edge not offered ranks above every root
  logic [ROOT_W:0] key_sn;
  logic [ROOT_W:0] key_dgn;
  logic [ROOT_W:0] key_ss;
  logic [ROOT_W:0] key_dgs;

  assign key_sn  = {~(edge_sn  & fully_grown(w_grow, link_sn[LINK_GROW+:2])),  link_sn[ROOT_W-1:0]};
  assign key_dgn = {~(edge_dgn & fully_grown(w_grow, link_dgn[LINK_GROW+:2])), link_dgn[ROOT_W-1:0]};
  assign key_ss  = {~(edge_ss  & fully_grown(w_grow, link_ss[LINK_GROW+:2])),  link_ss[ROOT_W-1:0]};
  assign key_dgs = {~(edge_dgs & fully_grown(w_grow, link_dgs[LINK_GROW+:2])), link_dgs[ROOT_W-1:0]};

  // Pair compares
  logic            north_diagonal;
  logic            south_diagonal;
  logic [ROOT_W:0] key_north;
  logic [ROOT_W:0] key_south;

  assign north_diagonal = key_dgn < key_sn;
  assign south_diagonal = key_dgs < key_ss;
  assign key_north      = north_diagonal ? key_dgn : key_sn;
  assign key_south      = south_diagonal ? key_dgs : key_ss;

  // Winners and one-hot select, ties to the lower code
  logic              local_le_north;
  logic              local_le_south;
  logic              north_le_south;
  logic              pick_local;
  logic              pick_north;
  logic              pick_south;
  logic              w_take;
  logic [ROOT_W-1:0] w_root_next;
  logic [2:0]        w_parent_next;

  assign local_le_north = {1'b0, local_root} <= key_north;
  assign local_le_south = {1'b0, local_root} <= key_south;
  assign north_le_south = key_north <= key_south;
  assign pick_local     = local_le_north & local_le_south;
  assign pick_north     = ~local_le_north & north_le_south;
  assign pick_south     = ~local_le_south & ~north_le_south;

  assign w_root_next = ({ROOT_W{pick_local}} & local_root)
                     | ({ROOT_W{pick_north}} & key_north[ROOT_W-1:0])
                     | ({ROOT_W{pick_south}} & key_south[ROOT_W-1:0]);

  assign w_take = ~pick_local | local_take;

  always_comb begin
    if (!w_take)
      w_parent_next = w_parent;
    else if (pick_local)
      w_parent_next = local_code;
    else if (pick_north)
      w_parent_next = north_diagonal ? PAR_DGN : PAR_SN;
    else
      w_parent_next = south_diagonal ? PAR_DGS : PAR_SS;
  end

  // --------------------------------------------------------------------------
  // Parity convergence
  // --------------------------------------------------------------------------

  logic w_par_lat_next;
  logic o_par_lat_next;
  logic w_par_up_next;
  logic w_par_dn_next;
  logic o_par_up_next;
  logic o_par_dn_next;
  logic w_odd_next;
  logic o_odd_next;
  logic parity_change;

  // In-layer children
  assign w_par_lat_next = (edge_sn  & (link_sn[2:0]  == PAR_SS)  & link_sn[LINK_SUB])
                        ^ (edge_dgn & (link_dgn[2:0] == PAR_DGS) & link_dgn[LINK_SUB])
                        ^ (edge_ss  & (link_ss[2:0]  == PAR_SN)  & link_ss[LINK_SUB])
                        ^ (edge_dgs & (link_dgs[2:0] == PAR_DGN) & link_dgs[LINK_SUB]);

  // In-layer children in O
  assign o_par_lat_next = (edge_sn  & (link_sn[LINK_O_PARENT+:3]  == PAR_SS)  & link_sn[LINK_O_SUB])
                        ^ (edge_dgn & (link_dgn[LINK_O_PARENT+:3] == PAR_DGS) & link_dgn[LINK_O_SUB])
                        ^ (edge_ss  & (link_ss[LINK_O_PARENT+:3]  == PAR_SN)  & link_ss[LINK_O_SUB])
                        ^ (edge_dgs & (link_dgs[LINK_O_PARENT+:3] == PAR_DGN) & link_dgs[LINK_O_SUB]);

  // Time children
  always_comb begin
    w_par_up_next = w_par_up;
    w_par_dn_next = w_par_dn;
    o_par_up_next = o_par_up;
    o_par_dn_next = o_par_dn;
    if (o_above) begin
      w_par_up_next = (o_parent == PAR_DN) & o_sub;
      o_par_dn_next = (w_parent == PAR_UP) & w_sub;
    end else begin
      w_par_dn_next = (o_parent == PAR_UP) & o_sub;
      o_par_up_next = (w_parent == PAR_DN) & w_sub;
    end
  end

  // Cluster parity from the parent
  always_comb begin
    case (w_parent)
      PAR_NONE: w_odd_next = w_sub;
      PAR_BND:  w_odd_next = 1'b0;
      PAR_UP:   w_odd_next = w_top ? 1'b0 : (o_above ? o_odd : w_odd);
      PAR_DN:   w_odd_next = o_above ? w_odd : o_odd;
      PAR_SN:   w_odd_next = link_sn[LINK_ODD];
      PAR_DGN:  w_odd_next = link_dgn[LINK_ODD];
      PAR_SS:   w_odd_next = link_ss[LINK_ODD];
      default:  w_odd_next = link_dgs[LINK_ODD];
    endcase
  end

  always_comb begin
    case (o_parent)
      PAR_NONE: o_odd_next = o_sub;
      PAR_BND:  o_odd_next = 1'b0;
      PAR_UP:   o_odd_next = o_top ? 1'b0 : (o_above ? o_odd : w_odd);
      PAR_DN:   o_odd_next = o_above ? w_odd : o_odd;
      PAR_SN:   o_odd_next = link_sn[LINK_O_ODD];
      PAR_DGN:  o_odd_next = link_dgn[LINK_O_ODD];
      PAR_SS:   o_odd_next = link_ss[LINK_O_ODD];
      default:  o_odd_next = link_dgs[LINK_O_ODD];
    endcase
  end

  assign parity_change = (w_par_lat_next != w_par_lat)
                       | (o_par_lat_next != o_par_lat)
                       | (w_par_up_next  != w_par_up)
                       | (w_par_dn_next  != w_par_dn)
                       | (o_par_up_next  != o_par_up)
                       | (o_par_dn_next  != o_par_dn)
                       | (w_odd_next     != w_odd)
                       | (o_odd_next     != o_odd);

  // --------------------------------------------------------------------------
  // Fused peeling
  // --------------------------------------------------------------------------

  // A deferred cluster emits no lateral correction and carries its defects
  // to layer 0 of the next window instead.
  logic       deferred;
  logic [3:0] toggle;

  assign deferred = w_root < LOWER_BOUNDARY_ROOT;

  assign toggle[S] = ~deferred
                   & (((w_parent == PAR_SS) & w_sub)
                      | (edge_ss & (link_ss[2:0] == PAR_SN) & link_ss[LINK_SUB]));
  assign toggle[D] = ~deferred
                   & (((w_parent == PAR_DGS) & w_sub)
                      | (edge_dgs & (link_dgs[2:0] == PAR_DGN) & link_dgs[LINK_SUB]));
  assign toggle[B] = ~deferred & (w_parent == PAR_BND) & w_sub;
  assign toggle[C] = deferred & w_defect;

  // --------------------------------------------------------------------------
  // W record
  // --------------------------------------------------------------------------

  // The transfer record is selected ahead of the root registers, so the
  // root hop keeps a single multiplexer after w_root_next.
  logic             transfer;
  logic [REC_W-1:0] transfer_record;

  assign transfer        = do_swap | do_rotate;
  assign transfer_record = do_rotate ? p_record : o_record;

  always_ff @(posedge clk_w_root) begin
    w_root   <= transfer ? transfer_record[REC_W-1:REC_ROOT_LSB]           : w_root_next;
    w_parent <= transfer ? transfer_record[REC_ROOT_LSB-1:REC_PARENT_LSB] : w_parent_next;
  end

  always_ff @(posedge clk_w_grow) begin
    w_grow   <= transfer ? transfer_record[REC_GROW_LSB+:2] : w_grow_next;
    w_defect <= transfer ? transfer_record[REC_DEFECT]      : w_defect;
  end

  always_ff @(posedge clk_w_parity) begin
    w_par_up  <= transfer ? transfer_record[REC_PAR_UP]  : w_par_up_next;
    w_par_dn  <= transfer ? transfer_record[REC_PAR_DN]  : w_par_dn_next;
    w_par_lat <= transfer ? transfer_record[REC_PAR_LAT] : w_par_lat_next;
    w_odd     <= transfer ? transfer_record[REC_ODD]     : w_odd_next;
  end

  // --------------------------------------------------------------------------
  // O record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_o_root) begin
    if (transfer) begin
      o_root   <= w_root;
      o_parent <= w_parent;
    end else if (o_take) begin
      o_root   <= w_root;
      o_parent <= o_above ? PAR_DN : PAR_UP;
    end
  end

  always_ff @(posedge clk_o_grow) begin
    o_grow   <= w_grow;
    o_defect <= w_defect;
  end

  always_ff @(posedge clk_o_parity) begin
    if (transfer) begin
      o_par_up  <= w_par_up;
      o_par_dn  <= w_par_dn;
      o_par_lat <= w_par_lat;
      o_odd     <= w_odd;
    end else begin
      o_par_up  <= o_par_up_next;
      o_par_dn  <= o_par_dn_next;
      o_par_lat <= o_par_lat_next;
      o_odd     <= o_odd_next;
    end
  end

  // --------------------------------------------------------------------------
  // P record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_p) begin
    if (do_rotate) begin
      p_root    <= o_root;
      p_parent  <= o_parent;
      p_grow    <= o_grow;
      p_defect  <= o_defect;
      p_par_up  <= o_par_up;
      p_par_dn  <= o_par_dn;
      p_par_lat <= o_par_lat;
      p_odd     <= o_odd;
    end else begin
      p_root    <= chain_in[REC_W-1:REC_ROOT_LSB];
      p_parent  <= chain_in[REC_ROOT_LSB-1:REC_PARENT_LSB];
      p_grow    <= chain_in[REC_GROW_LSB+:2];
      p_defect  <= chain_in[REC_DEFECT];
      p_par_up  <= chain_in[REC_PAR_UP];
      p_par_dn  <= chain_in[REC_PAR_DN];
      p_par_lat <= chain_in[REC_PAR_LAT];
      p_odd     <= chain_in[REC_ODD];
    end
  end

  // --------------------------------------------------------------------------
  // Syndrome history and expansion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_history) begin
    if (!rst_n) begin
      history       <= '0;
      last_syndrome <= 1'b0;
    end else begin
      history <= {history[LAYERS-2:0], syn_bit};
      if (do_expand_shift)
        last_syndrome <= history[LAYERS-1];
    end
  end

  assign expand_defect = active & (history[LAYERS-1] ^ last_syndrome ^ (expand_first & carry));

  // --------------------------------------------------------------------------
  // Corrections and carry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_correction) begin
    if (!rst_n) begin
      tentative <= '0;
      committed <= '0;
      carry     <= 1'b0;
    end else begin
      if (do_commit || do_clear)
        tentative <= '0;
      else if (do_sample)
        tentative <= tentative ^ toggle;
      if (do_commit)
        committed <= tentative;
      else if (do_clear)
        committed <= '0;
      if (do_drain)
        carry <= committed[C];
    end
  end

  assign committed_sdb = committed[B:S];

  // --------------------------------------------------------------------------
  // Change flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      change <= 1'b0;
    else
      change <= (do_grow & grow_step)
              | (do_root & (w_take | o_take))
              | (do_parity & parity_change);
  end

endmodule
