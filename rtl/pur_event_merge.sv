// Event merge

module pur_event_merge
  import pur_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TS_W-1:0]        timestamp,
  // event buffers
  input  logic [GROUPS-1:0]      unread,
  input  logic [GROUPS*32-1:0]   read_data,
  input  logic [GROUPS-1:0]      read_first,
  input  logic [GROUPS-1:0]      read_second,
  output logic [GROUPS-1:0]      fetch,
  output logic [GROUPS-1:0]      release_head,
  // event port
  output logic [31:0]            evt_data,
  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic                   event_sent
);

  // Hold two events per buffer, the head and the next one
  logic [TS_W-1:0]   slot_time [GROUPS][2];
  logic [31:0]       slot_word [GROUPS][2];
  logic [1:0]        slot_valid [GROUPS];
  logic [GROUPS-1:0] head_index;
  logic [GROUPS-1:0] land_index;
  logic [1:0]        in_flight [GROUPS];
  logic [GROUPS-1:0] fetched;

  logic [GROUPS-1:0] head_valid;
  logic [TS_W-1:0]   head_time [GROUPS];
  logic [31:0]       head_word [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_valid[g] = slot_valid[g][head_index[g]];
      head_time[g] = slot_time[g][head_index[g]];
      head_word[g] = slot_word[g][head_index[g]];
    end
  end

  // Fetch while a slot is neither full nor awaited
  // Fetches are two cycles apart, since each reads two words.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] used;
      used = 3'(slot_valid[g][0]) + 3'(slot_valid[g][1]) + 3'(in_flight[g]);
      fetch[g] = unread[g] && !fetched[g] && used < 3'd2;
    end
  end

  // Declare decision signals
  logic                  send_go;
  logic [GROUPS-1:0]     winner;
  logic [GROUPS-1:0]     sent_head;
  logic [GROUPS-1:0]     head_change;

  // Land fetched words and release sent heads
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (read_first[g]) begin
        slot_time[g][land_index[g]] <= read_data[g*32 +: 32];
      end
      if (read_second[g]) begin
        slot_word[g][land_index[g]] <= read_data[g*32 +: 32];
      end
    end
  end

  logic [1:0] valid_next [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      valid_next[g] = slot_valid[g];
      if (read_second[g]) begin
        valid_next[g][land_index[g]] = 1'b1;
      end
      if (sent_head[g]) begin
        valid_next[g][head_index[g]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      land_index <= '0;
      fetched <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        slot_valid[g] <= '0;
        in_flight[g] <= '0;
      end
    end else begin
      fetched <= fetch;
      for (int g = 0; g < GROUPS; g++) begin
        if (read_second[g]) begin
          land_index[g] <= !land_index[g];
        end
        if (sent_head[g]) begin
          head_index[g] <= !head_index[g];
        end
        slot_valid[g] <= valid_next[g];
        if (fetch[g] && !read_second[g]) begin
          in_flight[g] <= in_flight[g] + 1'b1;
        end else if (!fetch[g] && read_second[g]) begin
          in_flight[g] <= in_flight[g] - 1'b1;
        end
      end
    end
  end

  // A head changes when it is sent or when a fetch lands in the head slot
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_change[g] = sent_head[g] || (read_second[g] && land_index[g] == head_index[g]);
    end
  end

  // Register order and age of the heads
  // first[a][b] for a < b: head a is not younger than head b, by the sign of
  // the difference modulo 2^32.
  logic [GROUPS-1:0] first [GROUPS];
  logic [GROUPS-1:0] first_next [GROUPS];
  logic [GROUPS-1:0] old_enough;
  logic [GROUPS-1:0] old_next;
  logic              settled;

  always_comb begin
    for (int a = 0; a < GROUPS; a++) begin
      logic [TS_W-1:0] age;
      age = timestamp - head_time[a];
      old_next[a] = age >= TS_W'(L_MAX);
      for (int b = 0; b < GROUPS; b++) begin
        logic [TS_W-1:0] lead;
        lead = head_time[b] - head_time[a];
        first_next[a][b] = (a < b) && !lead[TS_W-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_enough <= '0;
      settled <= 1'b0;
      for (int a = 0; a < GROUPS; a++) begin
        first[a] <= '0;
      end
    end else begin
      settled <= !(|head_change);
      old_enough <= old_next;
      for (int a = 0; a < GROUPS; a++) begin
        first[a] <= first_next[a];
      end
    end
  end

  // Pick the oldest head, ties to the lower group
  logic [GROUPS-1:0] waiting;
  logic              blocked;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      waiting[g] = !head_valid[g] && (unread[g] || in_flight[g] != 2'd0);
    end
    blocked = |waiting;
    for (int a = 0; a < GROUPS; a++) begin
      winner[a] = head_valid[a];
      for (int b = 0; b < GROUPS; b++) begin
        if (b < a && head_valid[b] && first[b][a]) begin
          winner[a] = 1'b0;
        end
        if (b > a && head_valid[b] && !first[a][b]) begin
          winner[a] = 1'b0;
        end
      end
    end
  end

  // Send word0 then word1
  logic [TS_W-1:0] send_time;
  logic [31:0]     send_word;
  logic [1:0]      send_left;
  logic            send_free;
  logic            push;
  logic [31:0]     push_data;
  logic            push_last;
  logic            skid_valid;
  logic [31:0]     skid_data;
  logic            skid_last;
  logic            evt_last;

  assign push = send_left != 2'd0 && !skid_valid;
  assign push_data = (send_left == 2'd2) ? send_time : send_word;
  assign push_last = send_left == 2'd1;
  assign send_free = send_left == 2'd0 || (push_last && push);
  assign send_go = settled && !blocked && send_free && |(winner & old_enough);

  assign sent_head = {GROUPS{send_go}} & winner;

  // Tell the buffers one cycle later, which only delays their free space
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_head <= '0;
    end else begin
      release_head <= sent_head;
    end
  end

  always_ff @(posedge clk) begin
    if (send_go) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (winner[g]) begin
          send_time <= head_time[g];
          send_word <= head_word[g];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_left <= '0;
    end else if (send_go) begin
      send_left <= 2'd2;
    end else if (push) begin
      send_left <= send_left - 1'b1;
    end
  end

  // Drive the port through a skid buffer
  // evt_ready only enables the port and skid registers, so the rest of the
  // merge sees the port through skid_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
      evt_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      event_sent <= 1'b0;
    end else begin
      event_sent <= evt_valid && evt_ready && evt_last;
      if (!evt_valid || evt_ready) begin
        if (skid_valid) begin
          evt_valid <= 1'b1;
          evt_data <= skid_data;
          evt_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          evt_valid <= push;
          if (push) begin
            evt_data <= push_data;
            evt_last <= push_last;
          end
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= push_data;
        skid_last <= push_last;
      end
    end
  end

endmodule
