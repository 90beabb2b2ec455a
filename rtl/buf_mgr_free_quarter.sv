// Free map of 64 cells, a quarter of a bank, with its registered candidate.
// A cell leaves the map when it becomes the candidate, so the search never
// finds it again. The candidate stays until taken and is then replaced by the
// next free cell in the same cycle.
module buf_mgr_free_quarter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            take,
  input  logic [1:0]      release_valid,
  input  logic [1:0][5:0] release_index,

  output logic            cand_valid,
  output logic [5:0]      cand_index
);

  localparam int SIZE = 64;
  localparam int GROUP = 8;
  localparam int GROUPS = SIZE / GROUP;

  logic [SIZE-1:0] free_map;
  logic [SIZE-1:0] release_mask;

  always_comb begin
    release_mask = '0;
    for (int r = 0; r < 2; r++) begin
      if (release_valid[r]) begin
        release_mask[release_index[r]] = 1'b1;
      end
    end
  end

  // Two-level find-first over groups of eight
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0]             group_pick;
  logic [GROUPS-1:0][GROUP-1:0]  member_pick;
  logic [GROUPS-1:0][2:0]        member_index;
  logic [SIZE-1:0]               found_onehot;
  logic                          found;
  logic [2:0]                    found_group;
  logic [5:0]                    found_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic below;
      group_any[g] = free_map[g * GROUP +: GROUP] != '0;
      below = 1'b0;
      member_index[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        member_pick[g][i] = free_map[g * GROUP + i] & ~below;
        below = below | free_map[g * GROUP + i];
        if (member_pick[g][i]) begin
          member_index[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    found_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = group_any[g] & ~below;
      below = below | group_any[g];
      if (group_pick[g]) begin
        found_group = 3'(g);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      found_onehot[g * GROUP +: GROUP] = member_pick[g] & {GROUP{group_pick[g]}};
    end
  end

  assign found = group_any != '0;
  assign found_index = {found_group, member_index[found_group]};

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
