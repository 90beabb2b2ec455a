// Free map of 64 cells, a quarter of a bank, with its registered candidate.
// A cell leaves the map when it becomes the candidate, so the search never
// finds it again. The candidate stays until taken and is then replaced by the
// next free cell in the same cycle.
module buf_mgr_free_quarter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            take,
  input  logic [1:0]       release_here,
  input  logic [1:0][63:0] release_cell,

  output logic            cand_valid,
  output logic [5:0]      cand_index
);

  localparam int SIZE = 64;
  localparam int GROUP = 8;
  localparam int GROUPS = SIZE / GROUP;

  logic [SIZE-1:0] free_map;
  logic [SIZE-1:0] release_mask;

  // The cell decodes are shared by all quarters.
  assign release_mask = (release_cell[0] & {SIZE{release_here[0]}})
                      | (release_cell[1] & {SIZE{release_here[1]}});

  // Two-level find-first over groups of eight. Each pick looks at all lower
  // bits at once, so the search is a few OR trees deep, not a chain.
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0]             group_pick;
  logic [GROUPS-1:0][GROUP-1:0]  member_pick;
  logic [GROUPS-1:0][2:0]        member_index;
  logic [SIZE-1:0]               found_onehot;
  logic                          found;
  logic [2:0]                    found_group;
  logic [2:0]                    found_member;
  logic [5:0]                    found_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] bits;
      bits = free_map[g * GROUP +: GROUP];
      group_any[g] = bits != '0;
      for (int i = 0; i < GROUP; i++) begin
        member_pick[g][i] = bits[i] & ((bits & GROUP'((1 << i) - 1)) == '0);
      end
      member_index[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        member_index[g] = member_index[g] | (3'(i) & {3{member_pick[g][i]}});
      end
    end
  end

  always_comb begin
    found_group = '0;
    found_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = group_any[g] & ((group_any & GROUPS'((1 << g) - 1)) == '0);
      found_group = found_group | (3'(g) & {3{group_pick[g]}});
      found_member = found_member | (member_index[g] & {3{group_pick[g]}});
      found_onehot[g * GROUP +: GROUP] = member_pick[g] & {GROUP{group_pick[g]}};
    end
  end

  assign found = group_any != '0;
  assign found_index = {found_group, found_member};

  // Load a new candidate when the old one is taken or there is none
  logic load;

  assign load = take | ~cand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      cand_valid <= 1'b0;
      cand_index <= '0;
    end else begin
      free_map <= (free_map & ~(found_onehot & {SIZE{load}})) | release_mask;
      if (load) begin
        cand_valid <= found;
        cand_index <= found_index;
      end
    end
  end

endmodule
