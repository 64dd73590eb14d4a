// Reference model of Graffias-MIR, written from the interface specification
`timescale 1ns/1ps
package mir_model_pkg;

  localparam bit [31:0] LFSR_RESET = 32'h1ACE5EED;
  localparam int ACCESS_TIMEOUT = 4096;
  localparam bit [19:0] TOKEN_MAX = 20'hFFFFF;

  // Identification word
  localparam bit [23:0] BLOCK_CODE = 24'h4D4952;
  localparam bit [7:0] BLOCK_REVISION = 8'h02;
  localparam bit [31:0] BLOCK_ID = {BLOCK_CODE, BLOCK_REVISION};

  // Partition register map
  localparam bit [12:0] PART_CTRL = 13'h000;
  localparam bit [12:0] PART_STATUS = 13'h001;
  localparam bit [12:0] PART_SEED = 13'h002;
  localparam bit [12:0] PART_TIME_SCALE = 13'h004;
  localparam bit [12:0] PART_COUNTERS_IG = 13'h008;
  localparam bit [12:0] PART_COUNTERS_EG = 13'h010;
  localparam bit [12:0] PART_SESSION_IG = 13'h400;
  localparam bit [12:0] PART_SESSION_EG = 13'h800;
  localparam bit [12:0] PART_BUCKET_IG = 13'hC00;
  localparam bit [12:0] PART_BUCKET_EG = 13'hD00;

  // Counter offsets from PART_COUNTERS_<dir>
  localparam int COUNT_TRIGGERS = 0;
  localparam int COUNT_SAMPLED = 1;
  localparam int COUNT_POLICED = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_DESCRIPTORS = 4;

  // Top register map
  localparam bit [12:0] TOP_ID = 13'h000;
  localparam bit [12:0] TOP_STATUS = 13'h001;
  localparam bit [12:0] TOP_LIMIT = 13'h002;
  localparam bit [12:0] TOP_OUTSTANDING = 13'h004;
  localparam bit [12:0] TOP_SENT = 13'h006;
  localparam bit [12:0] TOP_ENCAP = 13'h100;

  function automatic bit [12:0] session_address(bit direction, bit [7:0] session, int word);
    return (direction ? PART_SESSION_EG : PART_SESSION_IG) + 13'(4 * session + word);
  endfunction

  function automatic bit [12:0] bucket_address(bit direction, bit [7:0] session);
    return (direction ? PART_BUCKET_EG : PART_BUCKET_IG) + 13'(session);
  endfunction

  function automatic bit [12:0] counter_address(bit direction, int counter);
    return (direction ? PART_COUNTERS_EG : PART_COUNTERS_IG) + 13'(counter);
  endfunction

  function automatic bit [31:0] lfsr_step(bit [31:0] state, int steps);
    bit feedback;
    for (int i = 0; i < steps; i++) begin
      feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
      state = {state[30:0], feedback};
    end
    return state;
  endfunction

  // State from which the given number of steps lead to the given state
  function automatic bit [31:0] lfsr_unstep(bit [31:0] state, int steps);
    bit oldest;
    for (int i = 0; i < steps; i++) begin
      oldest = state[0] ^ state[22] ^ state[2] ^ state[1];
      state = {oldest, state[31:1]};
    end
    return state;
  endfunction

  function automatic bit [127:0] session_word(bit [31:0] threshold, bit [31:0] truncation,
                                              bit [31:0] rate, bit [31:0] burst);
    return {burst, rate, truncation, threshold};
  endfunction

  // Descriptor fields
  function automatic bit [95:0] make_descriptor(bit [1:0] pipeline, bit direction, bit [7:0] session,
                                                bit [19:0] handle, bit [13:0] length,
                                                bit [13:0] truncated, bit [15:0] timestamp,
                                                bit [15:0] sequence_number, bit [4:0] drops);
    return {pipeline, direction, session, handle, length, truncated, timestamp, sequence_number, drops};
  endfunction

  function automatic bit [19:0] descriptor_handle(bit [95:0] d);
    return d[84:65];
  endfunction

  function automatic bit [15:0] descriptor_sequence(bit [95:0] d);
    return d[20:5];
  endfunction

  function automatic bit [4:0] descriptor_drops(bit [95:0] d);
    return d[4:0];
  endfunction

  function automatic string descriptor_text(bit [95:0] d);
    return $sformatf("pipe %0d dir %0d session %0d handle 0x%05h len %0d trunc %0d ts 0x%04h seq %0d drops %0d",
                     d[95:94], d[93], d[92:85], d[84:65], d[64:51], d[50:37], d[36:21], d[20:5], d[4:0]);
  endfunction

  // One conforming descriptor as the model expects it. An optional one
  // belongs to a trigger that the specification lets the design handle
  // either way, so it may be missing without counting as a drop.
  typedef struct {
    bit [95:0] fields;
    bit optional;
    int encap_version;
  } expected_t;

  class mir_stream_model;
    bit [1:0] pipeline;
    bit direction;

    bit enable;
    bit [31:0] lfsr;
    bit [3:0] time_scale;
    bit staging_error;
    bit time_out;

    // time base
    bit [15:0] previous_timestamp;
    bit [14:0] wraps;
    bit previous_unit_bit11;
    longint unsigned flips;

    // tables
    bit [127:0] macro_word [256];
    bit pending_valid;
    bit [7:0] pending_session;
    bit [127:0] pending_word;
    bit [31:0] staging [4];
    bit [3:0] staged;
    bit [19:0] tokens [256];
    bit [11:0] last_unit [256];
    longint unsigned update_flips [256];
    bit age_saturated [256];

    // counters
    int unsigned triggers;
    int unsigned sampled;
    int unsigned policed;
    int unsigned conforming;
    int unsigned optional_conforming;

    expected_t expected [$];
    bit mark_optional;
    int encap_version [256];

    function new(bit [1:0] pipeline_number, bit stream_direction);
      pipeline = pipeline_number;
      direction = stream_direction;
      for (int s = 0; s < 256; s++) begin
        macro_word[s] = '0;
        tokens[s] = '0;
        last_unit[s] = '0;
        encap_version[s] = 0;
      end
      core_reset();
    endfunction

    function void core_reset();
      enable = 0;
      lfsr = LFSR_RESET;
      time_scale = 0;
      staging_error = 0;
      time_out = 0;
      previous_timestamp = 0;
      wraps = 0;
      previous_unit_bit11 = 0;
      flips = 0;
      pending_valid = 0;
      staged = 0;
      for (int s = 0; s < 256; s++) begin
        age_saturated[s] = 1;
        update_flips[s] = 0;
      end
      triggers = 0;
      sampled = 0;
      policed = 0;
      conforming = 0;
      optional_conforming = 0;
      expected.delete();
      mark_optional = 0;
    endfunction

    function bit [30:0] time31(bit [15:0] timestamp);
      return {wraps, timestamp};
    endfunction

    function bit [30:0] unit_time();
      return time31(previous_timestamp) >> (4 + time_scale);
    endfunction

    function bit [127:0] current_word(bit [7:0] session);
      if (pending_valid && pending_session == session)
        return pending_word;
      return macro_word[session];
    endfunction

    function int age(bit [7:0] session);
      longint unsigned changes;
      if (age_saturated[session])
        return 3;
      changes = flips - update_flips[session];
      return (changes > 3) ? 3 : int'(changes);
    endfunction

    function bit [13:0] truncate(bit [127:0] word, bit [13:0] length);
      bit [13:0] truncation;
      truncation = word[45:32];
      if (truncation != 0 && truncation < length)
        return truncation;
      return length;
    endfunction

    // Bucket level after refill, for a trigger at the current unit time
    function longint bucket_level(bit [7:0] session, bit [127:0] word);
      bit [19:0] rate;
      bit [19:0] burst;
      bit [30:0] unit;
      longint elapsed;
      longint refill;
      longint level;
      rate = word[83:64];
      burst = word[115:96];
      unit = unit_time();
      elapsed = longint'(age(session)) * 2048 + longint'(unit[10:0]) - longint'(last_unit[session][10:0]);
      if (elapsed < 0)
        elapsed = 0;
      refill = longint'(rate) * elapsed;
      if (refill > TOKEN_MAX)
        refill = TOKEN_MAX;
      level = longint'(tokens[session]) + refill;
      if (level > burst)
        level = burst;
      return level;
    endfunction

    // Refill and charge, returns 1 when the trigger conforms
    function bit police(bit [7:0] session, bit [127:0] word, bit [13:0] cost);
      bit [30:0] unit;
      longint level;
      bit conform;
      unit = unit_time();
      level = bucket_level(session, word);
      conform = level >= cost;
      tokens[session] = conform ? 20'(level - cost) : 20'(level);
      last_unit[session] = unit[11:0];
      update_flips[session] = flips;
      age_saturated[session] = 0;
      return conform;
    endfunction

    // One core cycle of the stream, with the trigger inputs of that cycle
    function void cycle(bit valid, bit [7:0] session, bit [13:0] length, bit [19:0] handle,
                        bit [15:0] timestamp);
      bit [30:0] unit;
      bit [127:0] word;
      bit [13:0] truncated;
      bit [31:0] draw;
      expected_t entry;

      if (previous_timestamp[15] && !timestamp[15])
        wraps++;
      previous_timestamp = timestamp;
      unit = unit_time();
      if (unit[11] != previous_unit_bit11)
        flips++;
      previous_unit_bit11 = unit[11];

      if (!valid || !enable) begin
        if (pending_valid) begin
          macro_word[pending_session] = pending_word;
          pending_valid = 0;
        end
      end

      if (!valid)
        return;
      triggers++;
      if (!enable)
        return;

      lfsr = lfsr_step(lfsr, 32);
      draw = lfsr;
      word = current_word(session);
      if (draw > word[31:0])
        return;
      sampled++;
      truncated = truncate(word, length);
      if (!police(session, word, truncated)) begin
        policed++;
        return;
      end
      conforming++;
      if (mark_optional)
        optional_conforming++;
      entry.fields = make_descriptor(pipeline, direction, session, handle, length, truncated,
                                     timestamp, 16'd0, 5'd0);
      entry.optional = mark_optional;
      entry.encap_version = encap_version[session];
      expected.push_back(entry);
    endfunction

    function void write_seed(bit [31:0] value);
      lfsr = (value == 0) ? LFSR_RESET : value;
    endfunction

    // Word write into staging; word 3 commits. A commit that found the
    // pending buffer full and timed out is passed with timed_out set.
    function void write_session(bit [7:0] session, int word_index, bit [31:0] value, bit timed_out = 0);
      if (timed_out) begin
        time_out = 1;
        return;
      end
      staging[word_index] = value;
      staged[word_index] = 1;
      if (word_index != 3)
        return;
      if (staged != 4'hF) begin
        staging_error = 1;
        staged = 0;
        return;
      end
      staged = 0;
      if (pending_valid)
        macro_word[pending_session] = pending_word;
      pending_valid = 1;
      pending_session = session;
      pending_word = {staging[3], staging[2], staging[1], staging[0]};
    endfunction

    function bit [31:0] read_session(bit [7:0] session, int word_index);
      bit [127:0] word;
      word = current_word(session);
      return word[32 * word_index +: 32];
    endfunction

    function void write_bucket(bit [7:0] session, bit [31:0] value);
      tokens[session] = value[19:0];
      last_unit[session] = value[31:20];
      update_flips[session] = flips;
      age_saturated[session] = 0;
    endfunction

    function bit [31:0] read_bucket(bit [7:0] session);
      return {last_unit[session], tokens[session]};
    endfunction
  endclass

  class mir_part_model;
    bit [1:0] pipeline;
    mir_stream_model streams [2];

    function new(bit [1:0] pipeline_number);
      pipeline = pipeline_number;
      streams[0] = new(pipeline_number, 1'b0);
      streams[1] = new(pipeline_number, 1'b1);
    endfunction

    function void core_reset();
      streams[0].core_reset();
      streams[1].core_reset();
    endfunction

    function bit [31:0] status();
      return {28'd0, streams[1].staging_error, streams[0].staging_error,
              streams[1].time_out, streams[0].time_out};
    endfunction

    // Register write, for accesses that did not time out
    function void write(bit [12:0] address, bit [31:0] data);
      bit direction;
      case (address)
        PART_CTRL: begin
          streams[0].enable = data[0];
          streams[1].enable = data[1];
        end
        PART_STATUS: begin
          if (data[0]) streams[0].time_out = 0;
          if (data[1]) streams[1].time_out = 0;
          if (data[2]) streams[0].staging_error = 0;
          if (data[3]) streams[1].staging_error = 0;
        end
        PART_SEED, PART_SEED + 13'd1:
          streams[address[0]].write_seed(data);
        PART_TIME_SCALE, PART_TIME_SCALE + 13'd1:
          streams[address[0]].time_scale = data[3:0];
        default: begin
          if (address >= PART_SESSION_IG && address < PART_BUCKET_IG) begin
            direction = address >= PART_SESSION_EG;
            streams[direction].write_session(address[9:2], int'(address[1:0]), data);
          end else if (address >= PART_BUCKET_IG && address < PART_BUCKET_EG + 13'h100) begin
            direction = address >= PART_BUCKET_EG;
            streams[direction].write_bucket(address[7:0], data);
          end
        end
      endcase
    endfunction

    // Register read. DROPPED and DESCRIPTORS depend on the queue and are
    // given by the caller from the checker.
    function bit [31:0] read(bit [12:0] address, int unsigned dropped [2], int unsigned descriptors [2]);
      bit direction;
      case (address)
        PART_CTRL: return {30'd0, streams[1].enable, streams[0].enable};
        PART_STATUS: return status();
        PART_SEED, PART_SEED + 13'd1: return streams[address[0]].lfsr;
        PART_TIME_SCALE, PART_TIME_SCALE + 13'd1: return {28'd0, streams[address[0]].time_scale};
        default: ;
      endcase
      if ((address >= PART_COUNTERS_IG && address < PART_COUNTERS_IG + 13'd5) ||
          (address >= PART_COUNTERS_EG && address < PART_COUNTERS_EG + 13'd5)) begin
        direction = address >= PART_COUNTERS_EG;
        case (int'(address - (direction ? PART_COUNTERS_EG : PART_COUNTERS_IG)))
          COUNT_TRIGGERS: return streams[direction].triggers;
          COUNT_SAMPLED: return streams[direction].sampled;
          COUNT_POLICED: return streams[direction].policed;
          COUNT_DROPPED: return dropped[direction];
          default: return descriptors[direction];
        endcase
      end
      if (address >= PART_SESSION_IG && address < PART_BUCKET_IG) begin
        direction = address >= PART_SESSION_EG;
        return streams[direction].read_session(address[9:2], int'(address[1:0]));
      end
      if (address >= PART_BUCKET_IG && address < PART_BUCKET_EG + 13'h100) begin
        direction = address >= PART_BUCKET_EG;
        return streams[direction].read_bucket(address[7:0]);
      end
      return 0;
    endfunction
  endclass

  // Matches one stream's descriptors, in the order that they were written,
  // against the model's conforming descriptors. Handles are unique in the
  // benches, so a descriptor is found by its handle and every required
  // descriptor passed over on the way counts as dropped.
  class mir_stream_checker;
    string name;
    bit allow_drops;
    int index_of_handle [int];
    int next_index;
    bit [15:0] next_sequence;
    int unsigned emitted;
    int unsigned dropped;
    int unsigned optional_seen;
    int unsigned optional_dropped;
    bit uncertain;
    bit seen_handle [int];
    int unsigned most_drops_field;
    int last_index;

    function new(string stream_name);
      name = stream_name;
      restart();
    endfunction

    function void restart();
      index_of_handle.delete();
      next_index = 0;
      next_sequence = 0;
      emitted = 0;
      dropped = 0;
      optional_seen = 0;
      optional_dropped = 0;
      uncertain = 0;
      seen_handle.delete();
      most_drops_field = 0;
      last_index = -1;
    endfunction

    // Index the model's entries up to the current end of its list
    function void index(mir_stream_model model);
      for (int i = index_of_handle.num(); i < model.expected.size(); i++)
        index_of_handle[int'(descriptor_handle(model.expected[i].fields))] = i;
    endfunction

    // Returns "" when the descriptor is as expected, else the mismatch
    function string observe(mir_stream_model model, bit [95:0] descriptor);
      int found;
      int required;
      int optional;
      int extra;
      bit [95:0] want;
      int handle;
      index(model);
      handle = int'(descriptor_handle(descriptor));
      if (!index_of_handle.exists(handle))
        return $sformatf("%s: descriptor matches no conforming trigger: %s", name, descriptor_text(descriptor));
      found = index_of_handle[handle];
      if (found < next_index)
        return $sformatf("%s: descriptor repeated or out of order: %s", name, descriptor_text(descriptor));
      required = 0;
      optional = 0;
      for (int i = next_index; i < found; i++)
        if (!model.expected[i].optional)
          required++;
        else
          optional++;
      if (required > 0 && !allow_drops)
        return $sformatf("%s: %0d conforming descriptors missing before %s (first missing %s)", name, required,
                         descriptor_text(descriptor), descriptor_text(model.expected[next_index].fields));

      // a skipped optional descriptor was either not made or dropped
      extra = 0;
      if (allow_drops && optional > 0 && int'(descriptor[4:0]) > required) begin
        extra = int'(descriptor[4:0]) - required;
        if (extra > optional)
          extra = optional;
        if (descriptor[4:0] == 5'd31)
          uncertain = 1;
      end
      want = model.expected[found].fields;
      want[20:5] = next_sequence;
      want[4:0] = (required + extra > 31) ? 5'd31 : 5'(required + extra);
      if (descriptor !== want)
        return $sformatf("%s: descriptor mismatch\n  seen     %s\n  expected %s", name,
                         descriptor_text(descriptor), descriptor_text(want));
      if (model.expected[found].optional)
        optional_seen++;
      seen_handle[handle] = 1;
      if (int'(want[4:0]) > most_drops_field)
        most_drops_field = want[4:0];
      dropped += required + extra;
      optional_dropped += extra;
      emitted++;
      next_sequence++;
      next_index = found + 1;
      last_index = found;
      return "";
    endfunction

    // After draining, what is left was dropped
    function string finish(mir_stream_model model);
      int required;
      required = 0;
      for (int i = next_index; i < model.expected.size(); i++)
        if (!model.expected[i].optional)
          required++;
      if (required > 0 && !allow_drops)
        return $sformatf("%s: %0d conforming descriptors never seen, first %s", name, required,
                         descriptor_text(model.expected[next_index].fields));
      dropped += required;
      next_index = model.expected.size();
      return "";
    endfunction
  endclass

  // Top level: the four partitions, the encapsulation history of each
  // session, the limits and the credit error bits
  class mir_top_model;
    mir_part_model parts [4];
    bit [31:0] encap_history [256][$];
    bit [7:0] limit [2];
    bit credit_error [2];

    function new();
      for (int p = 0; p < 4; p++)
        parts[p] = new(2'(p));
      for (int s = 0; s < 256; s++)
        encap_history[s].push_back(32'hx);
      core_reset();
    endfunction

    function void core_reset();
      for (int p = 0; p < 4; p++)
        parts[p].core_reset();
      limit[0] = 32;
      limit[1] = 32;
      credit_error[0] = 0;
      credit_error[1] = 0;
    endfunction

    function mir_stream_model stream(int index);
      return parts[index / 2].streams[index % 2];
    endfunction

    // The new entry may show up from the request on, and every trigger
    // after the acknowledge must carry it
    function void request_encap(bit [7:0] session, bit [31:0] value);
      encap_history[session].push_back(value);
    endfunction

    function void acknowledge_encap(bit [7:0] session);
      for (int i = 0; i < 8; i++)
        stream(i).encap_version[session] = encap_history[session].size() - 1;
    endfunction

    function bit [31:0] read_encap(bit [7:0] session);
      return encap_history[session][encap_history[session].size() - 1];
    endfunction

    // Earliest version at or after from_version whose pointer for this
    // direction equals the one seen, or -1
    function int encap_match(bit [7:0] session, bit direction, int from_version, bit [15:0] pointer);
      bit [31:0] entry;
      for (int v = from_version; v < encap_history[session].size(); v++) begin
        entry = encap_history[session][v];
        if ((direction ? entry[31:16] : entry[15:0]) === pointer)
          return v;
      end
      return -1;
    endfunction
  endclass

endpackage
