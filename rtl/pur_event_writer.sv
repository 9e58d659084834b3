// Event buffer writer

module pur_event_writer
  import pur_pkg::*;
#(
  parameter int GROUP = 0
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  // commits of the group's lanes
  input  logic [LANES-1:0]       commit,
  input  logic [LANES*TS_W-1:0]  commit_time,
  input  logic [LANES*TAG_W-1:0] commit_tag,
  input  logic [LANES*SUM_W-1:0] commit_sum,
  output logic                   event_drop,
  output logic                   spectrum_push,
  output logic [SUM_W-1:0]       spectrum_sum,
  // buffer reads for the merge
  input  logic                   fetch,
  input  logic                   release_head,
  output logic                   unread,
  output logic [31:0]            read_data,
  output logic                   read_first,
  output logic                   read_second
);

  localparam int INDEX_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int POINTER_W = $clog2(BUFFER_EVENTS);
  localparam int STORED_W = $clog2(BUFFER_EVENTS + 1);

  // Queue commits, lower lane first
  logic [TS_W-1:0]    queue_time [LANES];
  logic [31:0]        queue_word [LANES];
  logic [INDEX_W-1:0] queue_head;
  logic [INDEX_W-1:0] queue_tail;
  logic [COUNT_W-1:0] queue_count;
  logic [LANES-1:0]   take;
  logic [INDEX_W-1:0] take_index [LANES];
  logic [COUNT_W-1:0] take_count;
  logic               overflow;
  logic               queue_pop;

  always_comb begin
    logic [COUNT_W:0]   filled;
    logic [INDEX_W:0]   index;
    filled = (COUNT_W+1)'(queue_count);
    index = (INDEX_W+1)'(queue_tail);
    take_count = '0;
    overflow = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      take[l] = 1'b0;
      take_index[l] = index[INDEX_W-1:0];
      if (commit[l]) begin
        if (filled < (COUNT_W+1)'(LANES)) begin
          take[l] = 1'b1;
          filled = filled + 1'b1;
          take_count = take_count + 1'b1;
          index = (index == (INDEX_W+1)'(LANES - 1)) ? '0 : index + 1'b1;
        end else begin
          overflow = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (take[l]) begin
        queue_time[take_index[l]] <= commit_time[l*TS_W +: TS_W];
        queue_word[take_index[l]] <= {4'(GROUP * LANES + l),
                                      commit_tag[l*TAG_W +: TAG_W],
                                      commit_sum[l*SUM_W +: SUM_W]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= INDEX_W'((32'(queue_tail) + 32'(take_count)) % LANES);
      if (queue_pop) begin
        queue_head <= (queue_head == INDEX_W'(LANES - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + take_count - COUNT_W'(queue_pop);
    end
  end

  // Write two words per event
  logic                 write_second;
  logic                 sram_write;
  logic [7:0]           sram_write_address;
  logic [31:0]          sram_write_data;
  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   read_pointer;
  logic [STORED_W-1:0]  stored;
  logic                 write_start;
  logic                 full;

  // Heads held by the merge stay counted until they are sent
  assign full = stored == STORED_W'(BUFFER_EVENTS);
  assign write_start = !write_second && queue_count != '0 && !full;
  assign queue_pop = write_second || (queue_count != '0 && full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      sram_write <= 1'b0;
      sram_write_address <= '0;
      sram_write_data <= '0;
      write_pointer <= '0;
      stored <= '0;
      event_drop <= 1'b0;
      spectrum_push <= 1'b0;
      spectrum_sum <= '0;
    end else begin
      sram_write <= 1'b0;
      event_drop <= overflow;
      spectrum_push <= 1'b0;
      if (write_second) begin
        sram_write <= 1'b1;
        sram_write_address <= {write_pointer[POINTER_W-1:0], 1'b1};
        sram_write_data <= queue_word[queue_head];
        write_pointer <= write_pointer + 1'b1;
        write_second <= 1'b0;
      end else if (write_start) begin
        sram_write <= 1'b1;
        sram_write_address <= {write_pointer[POINTER_W-1:0], 1'b0};
        sram_write_data <= queue_time[queue_head];
        write_second <= 1'b1;
      end else if (queue_pop) begin
        event_drop <= 1'b1;
      end
      if (queue_pop) begin
        spectrum_push <= 1'b1;
        spectrum_sum <= queue_word[queue_head][SUM_W-1:0];
      end
      stored <= stored + STORED_W'(write_start) - STORED_W'(release_head);
    end
  end

  // Read word0 then word1 for the merge
  logic       sram_read;
  logic [7:0] sram_read_address;
  logic [1:0] first_delay;
  logic [1:0] second_delay;

  assign unread = write_pointer != read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_read_address <= '0;
      read_pointer <= '0;
      first_delay <= '0;
      second_delay <= '0;
    end else begin
      sram_read <= 1'b0;
      if (fetch) begin
        sram_read <= 1'b1;
        sram_read_address <= {read_pointer[POINTER_W-1:0], 1'b0};
        read_pointer <= read_pointer + 1'b1;
      end else if (sram_read && !sram_read_address[0]) begin
        sram_read <= 1'b1;
        sram_read_address[0] <= 1'b1;
      end
      first_delay <= {first_delay[0], sram_read && !sram_read_address[0]};
      second_delay <= {second_delay[0], sram_read && sram_read_address[0]};
    end
  end

  assign read_first = first_delay[1];
  assign read_second = second_delay[1];

  // Instantiate the event buffer
  logic [31:0] sram_read_data;

  pur_sram_2p u_buffer (
    .clk          (clk),
    .a_read       (1'b0),
    .a_write      (sram_write),
    .a_address    (sram_write_address),
    .a_write_data (sram_write_data),
    .a_read_data  (),
    .b_read       (sram_read),
    .b_write      (1'b0),
    .b_address    (sram_read_address),
    .b_write_data (32'd0),
    .b_read_data  (sram_read_data)
  );

  // Capture the read data beside the macro, with no logic in between
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
