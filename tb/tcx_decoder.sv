package tcx_decoder_pkg;

  import tcx_model_pkg::*;

  typedef enum int {
    SLOT_IDLE = 0,
    SLOT_DATA = 1,
    SLOT_GAP = 2,
    SLOT_TIME = 3
  } slot_kind_t;

  class tcx_decoder;
    int channel;
    channel_model model;

    // dictionary copy
    bit valid[256];
    bit [3:0][31:0] entry_header[256];
    bit [31:0] entry_hash[256];

    // record in progress
    byte unsigned pending[$];
    int pending_length;
    longint pending_slot_time;
    longint pending_output_ts;
    real pending_output_time;

    // time and slot order
    bit have_reference;
    longint reference;
    longint last_time;
    bit expect_resync;
    bit data_seen;
    longint slot_time;
    longint output_ts;
    real output_time;

    longint data_slots;
    longint time_slots;
    longint resync_slots;
    longint long_records;
    longint straddled_records;
    longint cut_lengths[5];
    longint first_data_time;
    longint last_data_time;
    longint queued_slots;
    longint time_slot_values[$];

    function new(int number, channel_model channel_checker);
      channel = number;
      model = channel_checker;
      data_slots = 0;
      time_slots = 0;
      resync_slots = 0;
      long_records = 0;
      straddled_records = 0;
      queued_slots = 0;
      first_data_time = 0;
      last_data_time = 0;
      for (int n = 0; n <= 4; n++) cut_lengths[n] = 0;
      reset();
    endfunction

    function void error(string message);
      report_error($sformatf("channel %0d decoder at output ts %0d: %s", channel, output_ts, message));
    endfunction

    function void clear_dictionary();
      for (int i = 0; i < 256; i++) valid[i] = 0;
    endfunction

    function void reset();
      clear_dictionary();
      pending.delete();
      pending_length = 0;
      have_reference = 0;
      reference = 0;
      last_time = 0;
      expect_resync = 0;
      data_seen = 0;
    endfunction

    function void check_order(longint value);
      if (value < last_time) error($sformatf("slot time %0d goes back from %0d", value, last_time));
      if (value > output_ts) error($sformatf("slot time %0d is later than its output at %0d", value, output_ts));
      last_time = value;
    endfunction

    function void process_slot(bit [255:0] slot, longint ts, real now);
      bit [31:0] slot_header;
      int kind;
      int offset;
      bit resync;
      longint value;
      bit [31:0] lost;
      output_ts = ts;
      output_time = now;
      slot_header = slot[31:0];
      kind = slot_header[26:24];
      offset = slot_header[20:16];
      resync = slot_header[21];
      if (slot_header[31:27] != 0) error($sformatf("slot header %08h has reserved bits set", slot_header));
      if (slot_header[23:22] != channel[1:0]) error("slot routed to the wrong channel");

      case (kind)
        SLOT_TIME, SLOT_GAP: begin
          value = longint'(slot[95:32]);
          if (offset != 31 || resync)
            error($sformatf("slot header %08h of kind %0d must have offset 31 and no resync", slot_header, kind));
          if (kind == SLOT_TIME && slot[255:96] != 0) error("time slot has bytes set beyond its time");
          if (kind == SLOT_GAP && slot[255:128] != 0) error("gap slot has bytes set beyond its count");
          if (kind == SLOT_GAP && !have_reference) error("gap slot before the first time slot");
          check_order(value);
          have_reference = 1;
          reference = value;
          if (kind == SLOT_TIME) begin
            time_slots++;
            time_slot_values.push_back(value);
            model.on_time_slot();
          end else begin
            lost = slot[127:96];
            if (lost == 0) error("gap slot reports no lost slot");
            clear_dictionary();
            pending.delete();
            pending_length = 0;
            expect_resync = 1;
            model.on_gap_slot(lost);
          end
        end

        SLOT_DATA: begin
          if (!have_reference) begin
            error("data slot before the first time slot");
            return;
          end
          slot_time = reference + longint'(16'(slot_header[15:0] - reference[15:0]));
          check_order(slot_time);
          if (expect_resync && !resync) error("data slot after a gap slot without resync");
          if (resync && !expect_resync && data_seen) error("resync slot without a gap slot ahead of it");
          if (resync) resync_slots++;
          expect_resync = 0;
          data_seen = 1;
          if (data_slots == 0) first_data_time = slot_time;
          last_data_time = slot_time;
          if (output_ts - slot_time >= 50) queued_slots++;
          data_slots++;
          parse_area(slot[255:32], offset);
        end

        default: error($sformatf("slot kind %0d", kind));
      endcase
    endfunction

    function void parse_area(bit [223:0] area, int offset);
      int position;
      position = 0;

      // continuation of the record from the previous slot
      if (pending.size() != 0) begin
        while (position < 28 && pending.size() != 0) begin
          consume(area[8*position +: 8]);
          position++;
        end
        if (pending.size() != 0) begin
          if (offset != 31) error($sformatf("offset %0d inside a record that continues past the slot", offset));
          return;
        end
        if (offset == 31) begin
          check_padding(area, position);
          return;
        end
        if (offset != position) begin
          error($sformatf("record from the previous slot ends at byte %0d but offset is %0d", position, offset));
          return;
        end
      end else begin
        if (offset != 0) begin
          error($sformatf("data slot with offset %0d and no record in progress", offset));
          return;
        end
      end

      // records that start here
      position = offset;
      if (area[8*position +: 8] == 0) error("offset points at a zero byte");
      while (position < 28) begin
        if (pending.size() == 0 && area[8*position +: 8] == 0) begin
          check_padding(area, position);
          return;
        end
        if (pending.size() == 0) begin
          pending_slot_time = slot_time;
          pending_output_ts = output_ts;
          pending_output_time = output_time;
        end
        consume(area[8*position +: 8]);
        position++;
      end
      if (pending.size() != 0) straddled_records++;
    endfunction

    function void check_padding(bit [223:0] area, int position);
      for (int i = position; i < 28; i++) begin
        if (area[8*i +: 8] != 0) begin
          error($sformatf("padding byte %0d is %02h", i, area[8*i +: 8]));
          return;
        end
      end
    endfunction

    function void consume(byte unsigned value);
      bit [23:0] record_header;
      int count;
      pending.push_back(value);
      if (pending.size() == 3) begin
        record_header = {pending[2], pending[1], pending[0]};
        count = 0;
        for (int j = 0; j < 6; j++) count += record_header[2 + j];
        pending_length = 3 + 2 * count + 4 * record_header[20] + 4 * record_header[19:17];
        if (record_header[1:0] == 0) error($sformatf("record header %06h has kind 0", record_header));
        if (record_header[23:21] != 0) error($sformatf("record header %06h has reserved bits set", record_header));
        if (record_header[19:17] > 4) error($sformatf("record header %06h has cut length over 4", record_header));
      end
      if (pending.size() >= 3 && pending.size() == pending_length) finish_record();
    endfunction

    function bit [31:0] take_dword(ref int position);
      bit [31:0] value;
      value = {pending[position + 3], pending[position + 2], pending[position + 1], pending[position]};
      position += 4;
      return value;
    endfunction

    function void finish_record();
      bit [23:0] record_header;
      decoded_record record;
      int position;
      int entry;
      bit [15:0] fields[6];
      bit [15:0] entry_field;
      bit [31:0] hash;

      record_header = {pending[2], pending[1], pending[0]};
      record = new;
      record.kind = record_header[1:0];
      record.mask = record_header[7:2];
      record.repeat_flag = record_header[8];
      record.bank = record_header[9];
      record.index = record_header[16:10];
      record.cut_length = record_header[19:17];
      record.long_header = record_header[20];
      record.slot_time = pending_slot_time;
      record.output_ts = pending_output_ts;
      record.output_time = pending_output_time;

      if (record.kind == 3) begin
        if (record_header != 24'h000003) error($sformatf("gap record header %06h", record_header));
        pending.delete();
        model.on_gap_record();
        return;
      end

      position = 3;
      for (int j = 0; j < 6; j++) begin
        if (record.mask[j]) begin
          fields[j] = {pending[position + 1], pending[position]};
          position += 2;
        end
      end
      if (record.long_header) record.header[3] = take_dword(position);
      else record.header[3] = 0;
      for (int i = 0; i < 4; i++) record.cut[i] = i < record.cut_length ? take_dword(position) : 32'h0;
      pending.delete();

      if (record.kind == 2) begin
        if (record.mask != 6'h3F || record.repeat_flag || record.bank || record.index != 0)
          error($sformatf("plain record header %06h", record_header));
        for (int j = 0; j < 6; j++) record.header[j / 2][16 * (j % 2) +: 16] = fields[j];
        record.hit = 0;
      end else begin
        entry = {record.bank, record.index};
        record.hit = valid[entry];
        if (!valid[entry] && (record.mask != 6'h3F || record.repeat_flag))
          error($sformatf("record header %06h refers to an empty entry", record_header));
        for (int j = 0; j < 6; j++) begin
          entry_field = entry_header[entry][j / 2][16 * (j % 2) +: 16];
          if (record.mask[j]) begin
            if (valid[entry] && fields[j] == entry_field)
              error($sformatf("record header %06h sends field %0d unchanged (%04h)", record_header, j, entry_field));
            record.header[j / 2][16 * (j % 2) +: 16] = fields[j];
          end else begin
            record.header[j / 2][16 * (j % 2) +: 16] = entry_field;
          end
        end
        hash = payload_hash(record.cut, record.cut_length);
        if (record.repeat_flag && (record.cut_length == 0 || hash != entry_hash[entry]))
          error($sformatf("repeat record header %06h with payload hash %08h against the entry's %08h", record_header,
                          hash, entry_hash[entry]));
        if (!record.repeat_flag && valid[entry] && record.cut_length != 0 && hash == entry_hash[entry])
          error($sformatf("record header %06h sends a cut that repeats its entry", record_header));
        if (key_hash(record.header[0], record.header[1]) != entry[7:0])
          error($sformatf("record header %06h names entry %02h but its key hashes to %02h", record_header, entry,
                          key_hash(record.header[0], record.header[1])));
        if (record.long_header != record.header[0][29])
          error($sformatf("record header %06h long flag disagrees with Fmt", record_header));
        valid[entry] = 1;
        entry_header[entry] = record.header;
        entry_hash[entry] = hash;
      end
      if (record.long_header) long_records++;
      cut_lengths[record.cut_length]++;
      model.on_record(record);
    endfunction
  endclass

endpackage
