// ----------------------------------------------------------------------------
// surface_writer.sv  Bin merge, surface banks and pass stall
// ----------------------------------------------------------------------------

module surface_writer #(
  parameter int GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 arm,
  input  logic                 abort,
  input  logic                 totals_done,
  input  logic [7:0]           task_base,
  output logic                 stall_early,
  output logic [3:0]           total_lane,
  input  logic [32*GROUPS-1:0] total_values,
  output logic                 idle,
  input  logic                 scan_read,
  input  logic [8:0]           scan_address,
  output logic                 scan_valid,
  output logic [31:0]          scan_data,
  input  logic                 surf_req,
  input  logic [8:0]           surf_addr,
  output logic                 surf_answer_valid,
  output logic [31:0]          surf_data,
  input  logic                 swap,
  output logic                 readable_bank
);

  // At four groups a pass is exactly one block, so the task base is a
  // multiple of four and the read-compare-write path drops out.
  localparam bit ALIGNED = (GROUPS == 4);

  logic [7:0]        base;
  logic              reading;
  logic [7:0]        task_index [GROUPS];
  logic [GROUPS-1:0] task_active;
  logic [GROUPS-1:0] task_slot;
  logic [1:0]        task_bin [GROUPS];
  logic [7:0]        issue_index [GROUPS];
  logic [GROUPS-1:0] issue_active;
  logic [GROUPS-1:0] issue_slot;
  logic [1:0]        issue_bin [GROUPS];
  logic [1:0]        slot_used;
  logic [1:0]        slot_read;

  logic              slot;
  logic              spacing;
  logic              arrival;
  logic [7:0]        aligned_base;
  logic [7:0]        pass_base;
  logic              issue;
  logic              last_lane;
  logic              last_item;
  logic [8:0]        address;

  logic [31:0]       candidate [GROUPS];
  logic              item_valid [1:3];
  logic              item_read [1:3];
  logic              item_slot;
  logic [8:0]        item_address [1:3];
  logic              node_valid [15];
  logic [31:0]       node_entry [15];
  logic [6:0]        take_right;
  logic [31:0]       merged;
  logic [31:0]       merged_early;
  logic [31:0]       merged_late;
  logic [31:0]       existing;
  logic              replace;

  logic              port_read;
  logic              port_write;
  logic [8:0]        port_address;
  logic [31:0]       port_data;

  logic              surf_req_seen;
  logic              host_read;
  logic [8:0]        host_address;
  logic              host_bank;
  logic [1:0]        host_pipe;
  logic              answer_second;
  logic [2:0]        scan_pipe;

  logic [31:0]       ram_data [2];
  logic [31:0]       ram_out [2];

  // ------------------------------------------------------------------------
  // Tasks of the finished pass
  // ------------------------------------------------------------------------

  assign arrival      = !reading && arm && totals_done;
  assign aligned_base = ALIGNED ? {task_base[7:2], 2'b00} : task_base;
  assign pass_base    = reading ? base : aligned_base;

  // Issue decisions use the pass that just ended, and the merge uses its
  // latched copy.
  always_comb begin
    slot_used = '0;
    slot_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      issue_index[g]  = pass_base + 8'(g);
      issue_active[g] = !issue_index[g][7];
      issue_slot[g]   = issue_index[g][2] ^ pass_base[2];
      issue_bin[g]    = issue_index[g][1:0];
      if (issue_active[g]) begin
        slot_used[issue_slot[g]] = 1'b1;
      end

      task_index[g]   = base + 8'(g);
      task_active[g]  = !task_index[g][7];
      task_slot[g]    = task_index[g][2] ^ base[2];
      task_bin[g]     = task_index[g][1:0];
    end
    // A block whose bin 0 ran in an earlier pass is read and compared.
    for (int s = 0; s < 2; s++) begin
      slot_read[s] = slot_used[s];
      for (int g = 0; g < GROUPS; g++) begin
        if (issue_active[g] && issue_slot[g] == s[0] && issue_bin[g] == 2'd0) begin
          slot_read[s] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Totals read and stall
  // ------------------------------------------------------------------------

  // Lane 0 is taken in the cycle of totals_done itself, and the stall
  // covers the remaining lanes.
  assign issue     = arrival || (reading && !spacing);
  assign last_lane = total_lane == 4'd15;
  assign last_item = last_lane && (slot || !slot_used[1]);
  assign address   = {pass_base[6:2] + {4'd0, slot}, total_lane};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= '0;
      reading     <= 1'b0;
      stall_early <= 1'b0;
      slot        <= 1'b0;
      spacing     <= 1'b0;
      total_lane  <= '0;
    end else if (abort) begin
      reading     <= 1'b0;
      stall_early <= 1'b0;
      slot        <= 1'b0;
      spacing     <= 1'b0;
      total_lane  <= '0;
    end else if (issue) begin
      if (arrival) begin
        base <= aligned_base;
      end
      spacing    <= slot_read[slot];
      total_lane <= total_lane + 4'd1;
      if (last_item) begin
        reading     <= 1'b0;
        stall_early <= 1'b0;
        slot        <= 1'b0;
      end else begin
        reading     <= 1'b1;
        stall_early <= 1'b1;
        if (last_lane) begin
          slot <= 1'b1;
        end
      end
    end else if (spacing) begin
      spacing <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Bin merge
  // ------------------------------------------------------------------------

  // Loaded in every cycle, since only the cycle after an issue is used.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate[g] <= total_values[32*g +: 32];
    end
    item_slot <= slot;
  end

  // Tree of pairwise picks with the lower group on the left, so that the
  // lower bin keeps a tie on the top 29 bits.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      node_valid[n] = 1'b0;
      node_entry[n] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      node_valid[g] = task_active[g] && task_slot[g] == item_slot;
      node_entry[g] = {candidate[g][31:3], 1'b0, task_bin[g]};
    end
    for (int n = 0; n < 7; n++) begin
      take_right[n]     = node_valid[2*n + 1] &&
                          (!node_valid[2*n] || node_entry[2*n + 1][31:3] > node_entry[2*n][31:3]);
      node_valid[8 + n] = node_valid[2*n] || node_valid[2*n + 1];
      node_entry[8 + n] = take_right[n] ? node_entry[2*n + 1] : node_entry[2*n];
    end
    merged = node_entry[14];
  end

  // ------------------------------------------------------------------------
  // Item pipeline: read at +1, compare at +3, write at +4
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 4; i++) begin
        item_valid[i] <= 1'b0;
        item_read[i]  <= 1'b0;
      end
    end else begin
      item_valid[1] <= issue && !abort;
      item_read[1]  <= slot_read[slot];
      for (int i = 2; i < 4; i++) begin
        item_valid[i] <= item_valid[i - 1] && !abort;
        item_read[i]  <= item_read[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    item_address[1] <= address;
    item_address[2] <= item_address[1];
    item_address[3] <= item_address[2];
    merged_early    <= merged;
    merged_late     <= merged_early;
  end

  assign existing = ram_out[!readable_bank];
  assign replace  = !item_read[3] || merged_late[31:3] > existing[31:3];

  // ------------------------------------------------------------------------
  // Search port of the active bank
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read  <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_read  <= scan_read || (issue && slot_read[slot] && !abort);
      port_write <= item_valid[3] && replace && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      port_address <= scan_address;
    end else if (issue && slot_read[slot]) begin
      port_address <= address;
    end else if (item_valid[3]) begin
      port_address <= item_address[3];
    end
    port_data <= merged_late;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pipe <= '0;
    end else begin
      scan_pipe <= {scan_pipe[1:0], scan_read};
    end
  end

  // Reads of a compared block fall on alternate cycles and their writes
  // three cycles later, so the port never sees both at once.
  assert property (@(posedge clk) disable iff (!rst_n) port_read |-> !port_write);

  assign scan_valid = scan_pipe[2];
  assign scan_data  = existing;
  assign idle       = !reading && !item_valid[1] && !item_valid[2] && !item_valid[3] && !port_write;

  // ------------------------------------------------------------------------
  // Host reads of the readable bank
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_req_seen     <= 1'b0;
      host_read         <= 1'b0;
      host_pipe         <= '0;
      surf_answer_valid <= 1'b0;
      answer_second     <= 1'b0;
    end else begin
      surf_req_seen <= surf_req;
      host_read     <= surf_req && !surf_req_seen;
      host_pipe     <= {host_pipe[0], host_read};
      if (host_pipe[1]) begin
        surf_answer_valid <= 1'b1;
        answer_second     <= 1'b0;
      end else if (surf_answer_valid && !answer_second) begin
        answer_second <= 1'b1;
      end else begin
        surf_answer_valid <= 1'b0;
        answer_second     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (surf_req && !surf_req_seen) begin
      host_address <= surf_addr;
      host_bank    <= readable_bank;
    end
    if (host_pipe[1]) begin
      surf_data <= ram_out[host_bank];
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_bank <= 1'b1;
    end else if (swap) begin
      readable_bank <= !readable_bank;
    end
  end

  // A host read in flight keeps its bank across a swap.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic host_here;
    logic search_here;
    logic bank_read;
    logic bank_write;

    assign host_here   = host_read && host_bank == b[0];
    assign search_here = !host_here && readable_bank != b[0];
    assign bank_read   = host_here || (search_here && port_read);
    assign bank_write  = search_here && port_write;

    sram_512x32 u_sram (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .read       (bank_read),
      .address    (host_here ? host_address : port_address),
      .write_data (port_data),
      .read_data  (ram_data[b])
    );

    // Output register beside the macro
    always_ff @(posedge clk) begin
      ram_out[b] <= ram_data[b];
    end
  end

endmodule
