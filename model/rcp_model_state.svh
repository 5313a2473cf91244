typedef class rcp_record;
typedef class rcp_packet_record;
typedef class rcp_epoch;

typedef enum int {
  VERDICT_PASS,
  VERDICT_TOO_LONG,
  VERDICT_MALFORMED,
  VERDICT_CRC,
  VERDICT_ASSOCIATION,
  VERDICT_TAG
} verdict_e;

// a chunk that could have been refused stays open until the ports show its fate
typedef enum int {
  CHUNK_NEW,
  CHUNK_DUPLICATE,
  CHUNK_BEYOND,
  CHUNK_OPEN,
  CHUNK_REFUSED
} outcome_e;

class rcp_record;
  rcp_packet_record packet;
  rcp_epoch epoch;
  int index;
  bit [31:0] tsn;
  bit [15:0] stream;
  int global_stream;
  bit [15:0] ssn;
  bit unordered;
  bit first;
  bit last;
  outcome_e outcome;
  bit invalid_stream;
  bit delivered;
  longint delivered_cycle = -1;
  bit discarded;
  bit point_discarded;
  bit reported;
  bit prompt;
  longint arrival;
  rcp_record twin;
  string refused_why;

  function bit waits();
    return (outcome == CHUNK_NEW || outcome == CHUNK_OPEN) && !invalid_stream && !delivered
           && !discarded;
  endfunction

  function string name();
    string flags = "";
    if (unordered)
      flags = {flags, "U"};
    if (first)
      flags = {flags, "B"};
    if (last)
      flags = {flags, "E"};
    return $sformatf("assoc %0d TSN %0d (stream %0d SSN %0d %s, packet %0d chunk %0d)",
                     epoch.assoc, tsn, stream, ssn, flags, packet.seq, index);
  endfunction
endclass

class rcp_stream;
  bit [15:0] expected_ssn;
  bit ordered_open;
  bit [31:0] ordered_next_tsn;
  longint last_unordered_arrival = -1;
  longint last_arrival = -1;
  rcp_record waiting[$];
  bit [15:0] arrival_ssn;
  bit arrival_broken;

  // A whole message is deliverable on arrival when it is unordered, or ordered and next by SSN
  // among the messages that arrived before it. After any other chunk the stream is not judged.
  function bit prompt(bit unordered, bit first, bit last, bit [15:0] ssn);
    if (!(first && last)) begin
      arrival_broken |= !unordered;
      return 0;
    end
    if (unordered)
      return 1;
    if (arrival_broken || ssn != arrival_ssn) begin
      arrival_broken = 1;
      return 0;
    end
    arrival_ssn = arrival_ssn + 1;
    return 1;
  endfunction

  function rcp_stream copy();
    rcp_stream other = new();
    other.expected_ssn = expected_ssn;
    other.ordered_open = ordered_open;
    other.ordered_next_tsn = ordered_next_tsn;
    other.last_unordered_arrival = last_unordered_arrival;
    other.last_arrival = last_arrival;
    return other;
  endfunction

  function void forget(rcp_record record);
    foreach (waiting[i])
      if (waiting[i] == record) begin
        waiting.delete(i);
        return;
      end
  endfunction
endclass

class rcp_due;
  rcp_packet_record packet;
  longint cycle;
  bit duplicate;
  bit gap;
  bit gap_closed;
  bit uncertain;
endclass

class rcp_sack;
  longint cycle;
  int number;
  bit [8:0] assoc;
  bit [31:0] cumulative;
  bit [31:0] a_rwnd;
  int blocks;
  bit [15:0] start[4];
  bit [15:0] stop[4];
endclass

class rcp_epoch;
  int id;
  bit [8:0] assoc;
  bit valid = 1;
  bit ending;
  bit finished;
  bit ended_by_bist;
  longint end_request_cycle = -1;
  longint end_cycle = -1;
  bit [31:0] local_tag;
  bit [31:0] peer_tag;
  bit [31:0] initial_point;
  bit [31:0] cumulative;
  int base;
  int count;
  rcp_record received[bit [31:0]];
  rcp_record above[bit [31:0]];
  int open_chunks;
  rcp_stream streams[int];

  // acknowledgement state
  int data_packets;
  rcp_due due[$];
  longint covered_cycle = -1;
  int sacks;
  bit have_sack;
  bit [31:0] sack_cumulative;
  bit [31:0] verified;
  longint verified_arrival = -1;
  longint last_sack_cycle = -1;
  rcp_sack log[$];

  function rcp_stream stream(int global_stream);
    if (!streams.exists(global_stream))
      streams[global_stream] = new();
    return streams[global_stream];
  endfunction

  function rcp_record at(bit [31:0] tsn);
    if (!received.exists(tsn))
      return null;
    return received[tsn];
  endfunction

  function void advance();
    rcp_record next = at(cumulative + 1);
    while (next != null) begin
      if (next.outcome != CHUNK_NEW)
        break;
      cumulative = cumulative + 1;
      above.delete(cumulative);
      next = at(cumulative + 1);
    end
  endfunction

  // the point if every open chunk had been taken
  function bit [31:0] high_point();
    bit [31:0] point = cumulative;
    while (received.exists(point + 1))
      point = point + 1;
    return point;
  endfunction

  // a taken chunk above a TSN that is surely missing, not merely open
  function bit certain_gap();
    bit missing = 0;
    int seen = 0;
    if (above.size() == 0)
      return 0;
    for (int k = 1; k <= WINDOW && seen < above.size(); k++) begin
      rcp_record r = at(cumulative + k);
      if (r == null)
        missing = 1;
      else begin
        seen++;
        if (r.outcome == CHUNK_NEW && missing)
          return 1;
      end
    end
    return 0;
  endfunction

  function bit anything_above();
    return above.size() > 0;
  endfunction
endclass

class rcp_packet_record;
  int seq;
  rcp_packet packet;
  longint cycle;
  verdict_e verdict;
  rcp_epoch epoch;
  rcp_record data[$];
  int tag = -1;
  bit hit;
  bit timed;
  bit held;
  longint first_seen = -1;
  bit started;
  bit done;
  int descriptors;

  function bit settled();
    foreach (data[i]) begin
      if (data[i].discarded)
        continue;
      if (data[i].outcome == CHUNK_OPEN)
        return 0;
      if (data[i].outcome == CHUNK_NEW && !data[i].invalid_stream && !data[i].delivered)
        return 0;
    end
    return 1;
  endfunction
endclass

class rcp_control;
  bytes_t bytes;
  bit [8:0] assoc;
  int seq;
endclass

class rcp_request;
  int seq;
  longint cycle;
  byte unsigned opcode;
  byte unsigned id;
  bit [15:0] index;
  byte unsigned status;
  bit value_known;
  bit [31:0] value;
  bit [31:0] counters[COUNTERS];
  rcp_record open[$];
  rcp_record parked[$];
  rcp_epoch ended[$];
  bit bist;
  int sacks_done;
  int controls_done;
  int descriptors_at_accept;
  int descriptors_at_next = -1;
  bit [31:0] delayed;
  rcp_epoch owed[$];
  int owed_sacks;
  bit [31:0] reply_value;
endclass

class rcp_late_check;
  int counter;
  bit [31:0] value;
  longint cycle;
endclass
