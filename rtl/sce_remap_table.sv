// Table of 16 pending remaps, each held from its break until the mapping unit acknowledges it.
module sce_remap_table (
  input  logic        clk,
  input  logic        rst,

  // ALLOCATION AT A BREAK DECISION
  input  logic        alloc_valid,
  input  logic [23:0] alloc_map,
  input  logic [27:0] alloc_old,
  input  logic [27:0] alloc_new,
  output logic        full,

  // HOST MATCH PORT
  input  logic [23:0] host_map,
  input  logic [27:0] host_page,
  output logic        host_hit,
  output logic [27:0] host_new_page,

  // UPDATE MATCH PORT
  input  logic [23:0] update_map,
  input  logic [27:0] update_page,
  output logic        update_hit,
  output logic [27:0] update_new_page,

  // REMAP ACKNOWLEDGE
  input  logic        ack_valid,
  input  logic [23:0] ack_map,

  // MAPS OF REQUESTS AND UPDATES IN THE INPUT REGISTERS, NOT YET MATCHED
  input  logic [3:0]        hold_valid,
  input  logic [3:0][23:0]  hold_map
);

  localparam int ENTRIES = 16;

  logic        valid    [ENTRIES];
  logic [23:0] map      [ENTRIES];
  logic [27:0] old_page [ENTRIES];
  logic [27:0] new_page [ENTRIES];
  logic [3:0]  ahead    [ENTRIES];      // older entries of the same map not yet acknowledged
  logic        acked    [ENTRIES];      // acknowledged; freed at a later edge at which no input register holds its map

  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] ack_free;
  logic [ENTRIES-1:0] same_map;
  logic [ENTRIES-1:0] chain;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] held;
  logic [3:0]         alloc_slot;
  logic [3:0]         same_count;
  logic [3:0]         same_count_less;
  logic [3:0]         alloc_ahead;
  logic               ack_same;

  // ACKNOWLEDGE
  // A map can have several entries when its new page breaks again before the first remap is
  // acknowledged; acknowledges arrive in remap order, so each marks the oldest entry of its map.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ack_match[i] = ack_valid & valid[i] & (map[i] == ack_map);
      ack_free[i]  = ack_match[i] & (ahead[i] == 4'd0) & ~acked[i];
      same_map[i]  = valid[i] & ~acked[i] & (map[i] == alloc_map);
      held[i]      = 1'b0;
      for (int h = 0; h < 4; h++) begin
        held[i] = held[i] | (hold_valid[h] & (hold_map[h] == map[i]));
      end
      chain[i]     = same_map[i] & (new_page[i] == alloc_old);
      free_slot[i] = ~valid[i];
    end
  end

  // ALLOCATION
  always_comb begin
    alloc_slot = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_slot[i]) begin
        alloc_slot = 4'(i);
      end
    end
  end

  assign ack_same = ack_valid & (ack_map == alloc_map) & (|ack_free);
  assign full     = ~(|free_slot);

  // The new entry counts the unacknowledged entries of its map ahead of it, less the one that an acknowledge
  // of the same map marks in this cycle. The acknowledge comes from a port late in the cycle, so it selects
  // between the two counts after the sum instead of entering it.
  always_comb begin
    same_count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      same_count = same_count + 4'(same_map[i]);
    end
  end

  assign same_count_less = same_count - 4'd1;
  assign alloc_ahead     = ack_same ? same_count_less : same_count;

  // An acknowledged entry is freed at the end of a later cycle in which no input register holds a request
  // or update of its map, because one accepted up to the acknowledge's cycle may still carry the old page,
  // and one accepted in that cycle enters its input register only at the edge that ends it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
        acked[i] <= 1'b0;
      end else if (alloc_valid & (alloc_slot == 4'(i))) begin
        valid[i] <= 1'b1;
        acked[i] <= 1'b0;
      end else if (acked[i] & ~held[i]) begin
        valid[i] <= 1'b0;
        acked[i] <= 1'b0;
      end else if (ack_free[i]) begin
        acked[i] <= 1'b1;
      end
    end
  end

  // An older entry whose new page is the page now broken follows the new remap, so one match
  // level always gives the newest page of the map.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid & (alloc_slot == 4'(i))) begin
        map[i]      <= alloc_map;
        old_page[i] <= alloc_old;
        new_page[i] <= alloc_new;
        ahead[i]    <= alloc_ahead;
      end else begin
        if (alloc_valid & chain[i]) begin
          new_page[i] <= alloc_new;
        end
        if (ack_match[i] & (ahead[i] != 4'd0)) begin
          ahead[i] <= ahead[i] - 4'd1;
        end
      end
    end
  end

  // MATCH PORTS
  always_comb begin
    host_hit        = 1'b0;
    host_new_page   = '0;
    update_hit      = 1'b0;
    update_new_page = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] & (map[i] == host_map) & (old_page[i] == host_page)) begin
        host_hit      = 1'b1;
        host_new_page = host_new_page | new_page[i];
      end
      if (valid[i] & (map[i] == update_map) & (old_page[i] == update_page)) begin
        update_hit      = 1'b1;
        update_new_page = update_new_page | new_page[i];
      end
    end
  end

endmodule
