module rcp_egress
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic verdict_valid,
  input  verdict_t verdict,

  output logic hb_rd_en,
  output logic [8:0] hb_rd_addr,
  input  logic [255:0] hb_rd_data,

  output logic east_tvalid,
  input  logic east_tready,
  output logic [255:0] east_tdata,
  output logic [31:0] east_tkeep,
  output logic east_tlast,
  output logic [15:0] east_tuser,

  output logic control_valid,
  input  logic control_ready,
  output logic [63:0] control_data,
  output logic [7:0] control_keep,
  output logic control_last,
  output logic [ASSOC_W-1:0] control_assoc,

  output logic release_valid,
  output logic idle
);

  // one packet as the egress works on it
  typedef struct packed {
    logic send;
    logic parse;
    logic [ASSOC_W-1:0] assoc;
    logic [8:0] start_beat;
    logic [10:0] last_byte;
    logic [TAG_W-1:0] tag;
  } job_t;

  localparam int JOB_W = 2 + ASSOC_W + 9 + 11 + TAG_W;

  // the part of a job that is kept while its beats are read
  typedef struct packed {
    logic send;
    logic parse;
    logic [ASSOC_W-1:0] assoc;
    logic [10:0] last_byte;
    logic [TAG_W-1:0] tag;
  } work_t;

  // one beat on its way to the east
  typedef struct packed {
    logic [255:0] data;
    logic send;
    logic parse;
    logic last;
    logic [5:0] index;
    logic [10:0] last_byte;
    logic [ASSOC_W-1:0] assoc;
    logic [TAG_W-1:0] tag;
  } beat_t;

  localparam int BEAT_W = 256 + 3 + 6 + 11 + ASSOC_W + TAG_W;

  // a read on its way through the hold buffer
  typedef struct packed {
    logic valid;
    logic send;
    logic parse;
    logic last;
    logic [5:0] index;
    logic [10:0] last_byte;
    logic [ASSOC_W-1:0] assoc;
    logic [TAG_W-1:0] tag;
  } read_t;

  job_t verdict_job;
  job_t head_job;
  logic queue_empty;
  logic queue_full;
  logic load;

  work_t job;
  logic job_valid;
  logic [8:0] job_address;
  logic [5:0] job_beat;
  logic job_read_done;
  logic reading;
  logic issue;
  logic issue_last;
  logic finish;

  read_t issued;
  read_t [2:0] read_stage;

  logic [2:0] beats_claimed;
  logic beat_push;
  beat_t beat_in;
  beat_t beat_head;
  beat_t queued_head;
  logic beat_empty;
  logic queue_beat_empty;
  logic queue_beat_full;
  logic queue_beat_push;
  logic queue_beat_pop;
  logic head_valid;
  logic head_free;
  logic head_direct;
  logic head_load;
  logic head_clock;
  logic beat_pop;
  logic beat_sent;
  logic east_done;
  logic parse_valid;
  logic parse_release;
  logic parse_done;

  // verdict queue
  // The queue never fills: it holds at most one entry per packet-table entry.
  assign verdict_job.send = verdict.pass & verdict.has_data;
  assign verdict_job.parse = verdict.pass & verdict.has_control;
  assign verdict_job.assoc = verdict.assoc;
  assign verdict_job.start_beat = verdict.start_beat;
  assign verdict_job.last_byte = verdict.length - 11'd1;
  assign verdict_job.tag = verdict.tag;

  rcp_egress_fifo #(
    .WIDTH(JOB_W),
    .INDEX_W(PACKET_W)
  ) u_verdicts (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test_enable(gate_test_enable),
    .push(verdict_valid),
    .push_data(verdict_job),
    .pop(load),
    .head(head_job),
    .empty(queue_empty),
    .full(queue_full)
  );

  // read scheduling
  // Every read lands in the beat buffer, whose head register and four queued
  // places cover the five cycles from a read to the pop of its beat. The
  // claim count is registered, so a pop frees its place a cycle later and the
  // parser's decision never reaches the read address.
  assign reading = job_valid & ~job_read_done & (job.send | job.parse);
  assign issue = reading & (beats_claimed != 3'd5);
  assign issue_last = issue & (job_beat == job.last_byte[10:5]);
  assign finish = job_valid & (~(job.send | job.parse) | job_read_done | issue_last);
  assign load = (~job_valid | finish) & ~queue_empty;

  // current packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (load) begin
      job_valid <= 1'b1;
    end else if (finish) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      job.send <= head_job.send;
      job.parse <= head_job.parse;
      job.assoc <= head_job.assoc;
      job.last_byte <= head_job.last_byte;
      job.tag <= head_job.tag;
      job_address <= head_job.start_beat;
      job_beat <= 6'd0;
      job_read_done <= 1'b0;
    end else if (issue) begin
      job_address <= job_address + 9'd1;
      job_beat <= job_beat + 6'd1;
      job_read_done <= issue_last;
    end
  end

  // hold-buffer read, registered towards the macros
  assign issued.valid = issue;
  assign issued.send = job.send;
  assign issued.parse = job.parse;
  assign issued.last = issue_last;
  assign issued.index = job_beat;
  assign issued.last_byte = job.last_byte;
  assign issued.assoc = job.assoc;
  assign issued.tag = job.tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      hb_rd_addr <= 9'd0;
    end else begin
      read_stage <= {read_stage[1:0], issued};
      if (issue) begin
        hb_rd_addr <= job_address;
      end
    end
  end

  assign hb_rd_en = read_stage[0].valid;

  // beats in the buffer and reads still in the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_claimed <= 3'd0;
    end else if (issue & ~beat_pop) begin
      beats_claimed <= beats_claimed + 3'd1;
    end else if (beat_pop & ~issue) begin
      beats_claimed <= beats_claimed - 3'd1;
    end
  end

  // beat buffer and east output
  // A beat leaves the buffer once it has gone east, where it must, and the parser has
  // finished with it, where it reads it.
  assign beat_push = read_stage[2].valid;
  assign beat_in.data = hb_rd_data;
  assign beat_in.send = read_stage[2].send;
  assign beat_in.parse = read_stage[2].parse;
  assign beat_in.last = read_stage[2].last;
  assign beat_in.index = read_stage[2].index;
  assign beat_in.last_byte = read_stage[2].last_byte;
  assign beat_in.assoc = read_stage[2].assoc;
  assign beat_in.tag = read_stage[2].tag;

  rcp_egress_fifo #(
    .WIDTH(BEAT_W),
    .INDEX_W(2)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test_enable(gate_test_enable),
    .push(queue_beat_push),
    .push_data(beat_in),
    .pop(queue_beat_pop),
    .head(queued_head),
    .empty(queue_beat_empty),
    .full(queue_beat_full)
  );

  // The head beat is a register of its own ahead of the queue, so the east
  // outputs and the parser start from flops and not from the queue's read mux.
  // A beat goes straight to it when the queue is empty.
  assign head_free = ~head_valid | beat_pop;
  assign head_direct = head_free & queue_beat_empty & beat_push;
  assign queue_beat_pop = head_free & ~queue_beat_empty;
  assign queue_beat_push = beat_push & ~head_direct;
  assign head_load = queue_beat_pop | head_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (beat_pop) begin
      head_valid <= 1'b0;
    end
  end

  rcp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(gate_test_enable),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    beat_head <= queue_beat_empty ? beat_in : queued_head;
  end

  assign beat_empty = ~head_valid;

  assign east_tvalid = ~beat_empty & beat_head.send & ~beat_sent;
  assign east_tdata = beat_head.data;
  assign east_tlast = beat_head.last;
  assign east_tuser = beat_head.tag;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      east_tkeep[lane] = ~beat_head.last | (5'(lane) <= beat_head.last_byte[4:0]);
    end
  end

  assign east_done = ~beat_head.send | beat_sent | east_tready;
  assign parse_valid = ~beat_empty & beat_head.parse;
  assign beat_pop = ~beat_empty & east_done & (~beat_head.parse | parse_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else if (beat_pop) begin
      beat_sent <= 1'b0;
    end else if (east_tvalid & east_tready) begin
      beat_sent <= 1'b1;
    end
  end

  // control chunks
  rcp_egress_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(parse_valid),
    .beat_data(beat_head.data),
    .beat_index(beat_head.index),
    .beat_last(beat_head.last),
    .beat_last_byte(beat_head.last_byte),
    .beat_assoc(beat_head.assoc),
    .beat_leaves(east_done),
    .beat_release(parse_release),
    .done(parse_done),
    .control_valid(control_valid),
    .control_ready(control_ready),
    .control_data(control_data),
    .control_keep(control_keep),
    .control_last(control_last),
    .control_assoc(control_assoc)
  );

  // release in verdict order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= finish;
    end
  end

  assign idle = queue_empty & ~job_valid & ~read_stage[0].valid & ~read_stage[1].valid
              & ~read_stage[2].valid & beat_empty & parse_done & ~control_valid;

  verdict_room: assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> ~queue_full);
  beat_room: assert property (@(posedge clk) disable iff (!rst_n) queue_beat_push |-> (~queue_beat_full | queue_beat_pop));

endmodule
