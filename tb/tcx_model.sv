package tcx_model_pkg;

  string bench_errors[$];

  function automatic void report_error(string message);
    bench_errors.push_back(message);
  endfunction

  function automatic bit [31:0] payload_hash(bit [3:0][31:0] cut, int length);
    bit [31:0] crc;
    bit [7:0] value;
    crc = 32'hFFFF_FFFF;
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 4; b++) begin
        value = (d < length) ? cut[d][8*b +: 8] : 8'h00;
        crc = crc ^ {24'h0, value};
        for (int k = 0; k < 8; k++) crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    crc = ~crc;
    return {length[2:0], crc[28:0]};
  endfunction

  function automatic bit [7:0] key_hash(bit [31:0] dw0, bit [31:0] dw1);
    return dw0[31:24] ^ dw1[31:24] ^ dw1[23:16];
  endfunction

  function automatic bit [15:0] field_of(bit [3:0][31:0] header, int j);
    return header[j / 2][16 * (j % 2) +: 16];
  endfunction

  // one TLP as gathered from the capture stream
  class expected_tlp;
    int unsigned serial;
    bit [3:0][31:0] header;
    bit long_header;
    int header_count;
    int payload_count;
    bit [3:0][31:0] payload;
    bit ended;
    bit [4:0] cut_options;
    bit queued;
    real start_time;

    // points: 0 last header dword, 1 to 4 payload dwords, 5 end dword
    longint point_beat[6];
    longint point_ts[6];
    real point_time[6];

    function bit header_done();
      return header_count >= 3 && (!long_header || header_count == 4);
    endfunction

    function int point_of(int cut);
      if (!header_done()) return -1;
      if (cut == 0) return 0;
      if (payload_count >= cut) return cut;
      if (ended) return 5;
      return -1;
    endfunction

    function int length_of(int cut);
      return payload_count < cut ? payload_count : cut;
    endfunction

    function bit complete_for_any();
      for (int c = 0; c <= 4; c++) if (cut_options[c] && point_of(c) >= 0) return 1;
      return 0;
    endfunction

    function bit [4:0] complete_options();
      bit [4:0] options = 0;
      for (int c = 0; c <= 4; c++) if (cut_options[c] && point_of(c) >= 0) options[c] = 1;
      return options;
    endfunction

    function string describe();
      if (long_header)
        return $sformatf("seq %0d header %08h %08h %08h %08h payload %0d", serial, header[0], header[1], header[2],
                         header[3], payload_count);
      return $sformatf("seq %0d header %08h %08h %08h payload %0d", serial, header[0], header[1], header[2],
                       payload_count);
    endfunction
  endclass

  // one TLP record as rebuilt by the decoder
  class decoded_record;
    int kind;
    bit [5:0] mask;
    bit repeat_flag;
    bit bank;
    bit [6:0] index;
    int cut_length;
    bit long_header;
    bit [3:0][31:0] header;
    bit [3:0][31:0] cut;
    bit hit;
    longint slot_time;
    longint output_ts;
    real output_time;

    function string describe();
      return $sformatf("kind %0d mask %02h repeat %0d bank %0d index %0d cut %0d header %08h %08h %08h %08h",
                       kind, mask, repeat_flag, bank, index, cut_length, header[0], header[1], header[2],
                       long_header ? header[3] : 32'h0);
    endfunction
  endclass

  class dictionary_model;
    bit valid[256];
    bit [3:0][31:0] header[256];
    bit [31:0] hash[256];

    function void clear();
      for (int i = 0; i < 256; i++) valid[i] = 0;
    endfunction
  endclass

  class channel_model;
    int channel;

    // gathering
    expected_tlp current;
    bit [4:0] start_options;
    bit mark_next;
    longint beat_count;
    int unsigned next_serial;
    expected_tlp queue[$];

    // events since the last counter clear
    longint beats;
    longint records;
    longint framing_beats;

    // comparison
    dictionary_model dictionary;
    bit gap_pending;
    bit previous_valid;
    longint previous_beats[$];
    bit previous_bank;
    longint matched;
    longint delivered;
    longint gaps_seen;
    longint hits;
    longint repeats;
    longint plain_records;
    longint gap_records;
    longint gap_slots;
    longint time_slots;
    longint lost_reported;
    longint full_records;
    longint matched_since_gap_slot;
    real latency_max_ns;
    real latency_min_ns;
    longint stop_ts[$];

    function new(int number);
      channel = number;
      start_options = 5'b00001;
      mark_next = 0;
      beat_count = 0;
      next_serial = 0;
      gap_pending = 0;
      previous_valid = 0;
      delivered = 0;
      gaps_seen = 0;
      matched_since_gap_slot = 0;
      clear_counts();
      dictionary = new;
      dictionary.clear();
      latency_max_ns = 0;
      latency_min_ns = 1.0e9;
    endfunction

    function void clear_counts();
      beats = 0;
      records = 0;
      framing_beats = 0;
      matched = 0;
      hits = 0;
      repeats = 0;
      plain_records = 0;
      gap_records = 0;
      gap_slots = 0;
      time_slots = 0;
      lost_reported = 0;
      full_records = 0;
    endfunction

    function void enqueue(expected_tlp tlp, bit [4:0] options);
      tlp.cut_options = options;
      tlp.queued = 1;
      queue.push_back(tlp);
      records++;
    endfunction

    // a TLP that stops before its end keeps only the cut lengths that completed it
    function void abandon();
      bit [4:0] options;
      if (current == null) return;
      if (!current.queued) begin
        options = current.complete_options();
        if (options != 0) enqueue(current, options);
      end
      current = null;
    endfunction

    function void mark_point(int point, longint ts, real now);
      current.point_beat[point] = beat_count;
      current.point_ts[point] = ts;
      current.point_time[point] = now;
    endfunction

    // A TLP is queued at its first possible completion and goes on gathering, because the record of a
    // longer cut is matched against the same object later.
    function void settle();
      if (!current.queued && current.complete_for_any()) enqueue(current, current.cut_options);
    endfunction

    function void push_beat(bit [255:0] data, bit [15:0] flags, longint ts, real now);
      bit framing;
      bit start;
      bit stop;
      bit skipping;
      bit [31:0] dword;
      framing = 0;
      beat_count++;
      beats++;

      // the first beat after a stop: the TLP in progress is dropped and dwords ahead of the first start are ignored
      skipping = mark_next;
      if (mark_next) begin
        mark_next = 0;
        current = null;
      end

      for (int i = 0; i < 8; i++) begin
        start = flags[i];
        stop = flags[8 + i];
        dword = data[32*i +: 32];
        if (start) skipping = 0;
        if (skipping) begin
        end else if (start) begin
          if (current != null) begin
            framing = 1;
            abandon();
          end
          current = new;
          current.serial = next_serial++;
          current.cut_options = start_options;
          current.start_time = now;
          if (stop) begin
            framing = 1;
            current = null;
          end
        end else if (current == null) begin
          if (stop) framing = 1;
        end else if (!current.header_done()) begin
          current.header[current.header_count] = dword;
          if (current.header_count == 0) current.long_header = dword[29];
          current.header_count++;
          if (stop) begin
            framing = 1;
            current = null;
          end else begin
            if (current.header_done()) mark_point(0, ts, now);
            settle();
          end
        end else begin
          if (stop) begin
            current.ended = 1;
            mark_point(5, ts, now);
          end else begin
            if (current.payload_count < 4) begin
              current.payload[current.payload_count] = dword;
              mark_point(current.payload_count + 1, ts, now);
            end
            current.payload_count++;
          end
          settle();
          if (stop) abandon();
        end
      end
      if (framing) framing_beats++;
    endfunction

    // The beats at which the record can have been formed: more than one only when the cut length is uncertain
    // and two lengths give the same cut.
    function void completion_beats(expected_tlp tlp, decoded_record record, ref longint beats[$]);
      int p;
      beats.delete();
      for (int c = 0; c <= 4; c++) begin
        p = tlp.point_of(c);
        if (tlp.cut_options[c] && p >= 0 && record.cut_length == tlp.length_of(c)) beats.push_back(tlp.point_beat[p]);
      end
    endfunction

    function bit same_tlp(expected_tlp tlp, decoded_record record, output int point);
      int p;
      int length;
      bit same;
      point = -1;
      if (record.long_header != tlp.long_header) return 0;
      for (int i = 0; i < 3; i++) if (record.header[i] != tlp.header[i]) return 0;
      if (tlp.long_header && record.header[3] != tlp.header[3]) return 0;
      for (int c = 0; c <= 4; c++) begin
        p = tlp.point_of(c);
        length = tlp.length_of(c);
        if (tlp.cut_options[c] && p >= 0 && record.cut_length == length) begin
          same = 1;
          for (int i = 0; i < length; i++) if (record.cut[i] != tlp.payload[i]) same = 0;
          if (same && point < 0) point = p;
        end
      end
      return point >= 0;
    endfunction

    function void on_gap_record();
      gap_records++;
      gaps_seen++;
      gap_pending = 1;
      previous_valid = 0;
    endfunction

    function void on_gap_slot(longint lost);
      gap_slots++;
      gaps_seen++;
      lost_reported += lost;
      matched_since_gap_slot = 0;
      gap_pending = 1;
      previous_valid = 0;
      dictionary.clear();
    endfunction

    function void on_time_slot();
      time_slots++;
    endfunction

    // STATUS showed the clock stopped, so every beat taken before must have left the channel
    function void on_stopped(longint ts);
      stop_ts.push_back(ts);
    endfunction

    function void on_core_reset();
      stop_ts.delete();
      gap_pending = 1;
      previous_valid = 0;
      dictionary.clear();
    endfunction

    function void on_record(decoded_record record);
      int found;
      int point;
      int entry;
      expected_tlp tlp;
      bit plain;
      bit plain_possible;
      int common;
      longint beats[$];
      bit valid;
      bit [5:0] mask;
      bit repeat_flag;
      bit [31:0] hash;
      real latency;

      found = -1;
      for (int i = 0; i < queue.size() && found < 0; i++) if (same_tlp(queue[i], record, point)) found = i;
      if (found < 0) begin
        report_error($sformatf("channel %0d: record not in the expected sequence (stale, repeated or spliced): %s; next expected %s",
                               channel, record.describe(), queue.size() > 0 ? queue[0].describe() : "none"));
        return;
      end
      if (found > 0 && !gap_pending) begin
        report_error($sformatf("channel %0d: %0d TLPs missing without a gap, expected %s, seen %s",
                               channel, found, queue[0].describe(), queue[found].describe()));
        return;
      end
      tlp = queue[found];
      for (int i = 0; i <= found; i++) void'(queue.pop_front());
      gap_pending = 0;
      matched++;
      delivered++;
      matched_since_gap_slot++;
      if (record.mask == 6'h3F) full_records++;

      // lookup replay in delivered order
      entry = key_hash(tlp.header[0], tlp.header[1]);
      hash = payload_hash(record.cut, record.cut_length);
      completion_beats(tlp, record, beats);
      common = 0;
      for (int i = 0; i < beats.size(); i++)
        for (int j = 0; j < previous_beats.size(); j++) common += beats[i] == previous_beats[j];
      plain_possible = previous_valid && previous_bank == entry[7] && common != 0;
      plain = plain_possible && beats.size() == 1 && previous_beats.size() == 1;
      if (plain && record.kind != 2) begin
        report_error($sformatf("channel %0d: second record of a group in bank %0d must be plain: %s", channel,
                               entry[7], record.describe()));
        return;
      end
      if (record.kind == 2 && !plain_possible) begin
        report_error($sformatf("channel %0d: plain record that is not the second of a group in one bank: %s", channel,
                               record.describe()));
        return;
      end
      if (record.kind == 2) begin
        plain_records++;
        previous_valid = 0;
      end else begin
        valid = dictionary.valid[entry];
        mask = 6'h3F;
        repeat_flag = 0;
        if (valid) begin
          for (int j = 0; j < 6; j++) mask[j] = field_of(tlp.header, j) != field_of(dictionary.header[entry], j);
          repeat_flag = record.cut_length != 0 && dictionary.hash[entry] == hash;
        end
        if (record.kind != 1 || record.mask != mask || record.repeat_flag != repeat_flag ||
            {record.bank, record.index} != entry[7:0] || record.hit != valid) begin
          report_error($sformatf("channel %0d: record coding differs from the model (expected kind 1 mask %02h repeat %0d entry %02h hit %0d): %s",
                                 channel, mask, repeat_flag, entry, valid, record.describe()));
          return;
        end
        dictionary.valid[entry] = 1;
        dictionary.header[entry] = tlp.header;
        dictionary.hash[entry] = hash;
        hits += valid;
        repeats += repeat_flag;
        previous_valid = 1;
        previous_beats = beats;
        previous_bank = entry[7];
      end

      // time and latency
      if (record.slot_time < tlp.point_ts[point]) begin
        report_error($sformatf("channel %0d: slot time %0d is before the capture time %0d of %s", channel,
                               record.slot_time, tlp.point_ts[point], tlp.describe()));
        return;
      end
      // Two counts of margin cover the last slot, which reaches staging as the gate closes.
      foreach (stop_ts[i]) begin
        if (tlp.point_ts[point] < stop_ts[i] && record.slot_time > stop_ts[i] + 2) begin
          report_error($sformatf("channel %0d: slot time %0d is after the stop seen at %0d, for %s captured at %0d",
                                 channel, record.slot_time, stop_ts[i], tlp.describe(), tlp.point_ts[point]));
          return;
        end
      end
      latency = record.output_time - tlp.point_time[point];
      if (latency > latency_max_ns) latency_max_ns = latency;
      if (latency < latency_min_ns) latency_min_ns = latency;
    endfunction

    function void finish(bit loss_allowed);
      string reason;
      if (queue.size() == 0) return;
      if (loss_allowed && gap_pending) return;
      reason = "";
      if (!gap_pending) reason = " and no gap follows the last record";
      report_error($sformatf("channel %0d: %0d TLPs never delivered%s, first %s", channel, queue.size(), reason,
                             queue[0].describe()));
    endfunction
  endclass

  class tcx_model;
    channel_model channels[4];

    function new();
      for (int c = 0; c < 4; c++) channels[c] = new(c);
    endfunction

    // A change that the bench cannot place in time also reaches TLPs that started shortly before it.
    function void set_cut(int channel, int length, bit uncertain, real now = 0);
      int stored;
      bit [4:0] option;
      channel_model state;
      state = channels[channel];
      stored = length > 4 ? 4 : length;
      option = 5'(1 << stored);
      if (!uncertain) begin
        state.start_options = option;
        return;
      end
      state.start_options |= option;
      foreach (state.queue[i]) if (state.queue[i].start_time >= now - 60.0) state.queue[i].cut_options |= option;
      if (state.current != null) state.current.cut_options |= option;
    endfunction
  endclass

endpackage
