// ------------------------------------------------------------------
// dpm_tb.sv
// Self-checking top-level testbench for the DPM
// ------------------------------------------------------------------

module dpm_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int        SECTOR_WORDS    = 1024;
  localparam int        SECTOR_BEATS    = 512;
  localparam int        TRACK_MIN       = 16;
  localparam int        TRACK_MAX       = 48;
  localparam int        COMMAND_LIMIT   = 2048;
  localparam int        SELFTEST_CYCLES = 7168;
  localparam bit [31:0] ID_VALUE        = 32'h4450_4D01;

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_BAND         = 12'h008;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_CHAN_STATUS  = 12'h010;
  localparam bit [11:0] REG_MBIST_CTRL   = 12'h014;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h018;
  localparam bit [11:0] REG_RESET_STATUS = 12'h100;

  localparam int EXEC_IDLE   = 0;
  localparam int EXEC_READ   = 1;
  localparam int EXEC_WRITE  = 2;
  localparam int EXEC_STATUS = 3;
  localparam int EXEC_GAP    = 4;

  typedef struct {
    logic        write;
    logic [47:0] lba;
    int          count;
    int          command;
    int          first;
  } part_t;

  typedef struct {
    int          id;
    logic        write;
    logic [5:0]  tag;
    logic [47:0] lba;
    int          count;
    int          after;
    longint      start_cycle;
  } request_t;

  // ------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [5:0]  cmd_tag;
  logic [47:0] cmd_lba;
  logic [15:0] cmd_count;

  logic        cpl_valid;
  logic        cpl_ready;
  logic [5:0]  cpl_tag;
  logic [2:0]  cpl_status;

  logic        seq0_part_valid;
  logic        seq0_part_ready;
  logic        seq0_part_write;
  logic [47:0] seq0_part_lba;
  logic [15:0] seq0_part_count;
  logic        seq0_stat_valid;
  logic        seq0_stat_error;

  logic        seq1_part_valid;
  logic        seq1_part_ready;
  logic        seq1_part_write;
  logic [47:0] seq1_part_lba;
  logic [15:0] seq1_part_count;
  logic        seq1_stat_valid;
  logic        seq1_stat_error;

  logic        ch0_rx_valid;
  logic        ch0_rx_ready;
  logic [31:0] ch0_rx_data;
  logic        ch0_rx_last;
  logic        ch0_tx_valid;
  logic        ch0_tx_ready;
  logic [31:0] ch0_tx_data;
  logic        ch0_tx_last;

  logic        ch1_rx_valid;
  logic        ch1_rx_ready;
  logic [31:0] ch1_rx_data;
  logic        ch1_rx_last;
  logic        ch1_tx_valid;
  logic        ch1_tx_ready;
  logic [31:0] ch1_tx_data;
  logic        ch1_tx_last;

  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [63:0] host_rd_data;
  logic [5:0]  host_rd_tag;
  logic [15:0] host_rd_sector;
  logic        host_rd_last;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [63:0] host_wr_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  dpm dut (.*);

  // ------------------------------------------------------------------
  // Per-actuator views of the channel and sequencer ports
  // ------------------------------------------------------------------

  logic [1:0]       rx_valid_drive;
  logic [1:0][31:0] rx_data_drive;
  logic [1:0]       rx_last_drive;
  logic [1:0]       tx_ready_drive;
  logic [1:0]       part_ready_drive;
  logic [1:0]       stat_valid_drive;
  logic [1:0]       stat_error_drive;

  assign ch0_rx_valid    = rx_valid_drive[0];
  assign ch1_rx_valid    = rx_valid_drive[1];
  assign ch0_rx_data     = rx_data_drive[0];
  assign ch1_rx_data     = rx_data_drive[1];
  assign ch0_rx_last     = rx_last_drive[0];
  assign ch1_rx_last     = rx_last_drive[1];
  assign ch0_tx_ready    = tx_ready_drive[0];
  assign ch1_tx_ready    = tx_ready_drive[1];
  assign seq0_part_ready = part_ready_drive[0];
  assign seq1_part_ready = part_ready_drive[1];
  assign seq0_stat_valid = stat_valid_drive[0];
  assign seq1_stat_valid = stat_valid_drive[1];
  assign seq0_stat_error = stat_error_drive[0];
  assign seq1_stat_error = stat_error_drive[1];

  wire [1:0]       rx_ready_seen   = {ch1_rx_ready, ch0_rx_ready};
  wire [1:0]       tx_valid_seen   = {ch1_tx_valid, ch0_tx_valid};
  wire [1:0][31:0] tx_data_seen    = {ch1_tx_data, ch0_tx_data};
  wire [1:0]       tx_last_seen    = {ch1_tx_last, ch0_tx_last};
  wire [1:0]       part_valid_seen = {seq1_part_valid, seq0_part_valid};
  wire [1:0]       part_write_seen = {seq1_part_write, seq0_part_write};
  wire [1:0][47:0] part_lba_seen   = {seq1_part_lba, seq0_part_lba};
  wire [1:0][15:0] part_count_seen = {seq1_part_count, seq0_part_count};

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real clk_period_ns  = 13.333;
  real pclk_period_ns = 25.0;

  initial begin
    real period;
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Offset so that the two clocks keep drifting against each other
  initial begin
    apb_pclk = 1'b0;
    #(3.7);
    forever #(pclk_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Random numbers and error reporting
  // ------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_F491;
  int          error_count  = 0;
  string       test_name    = "workload";

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (limit <= 1) return 0;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    if (percent <= 0) return 1'b0;
    return random_below(100) < percent;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  real watchdog_ns = 3.0e6;

  always @(posedge clk) begin
    if ($realtime > watchdog_ns) begin
      report_error("watchdog expired");
      finish_run();
    end
    if (error_count >= 25) finish_run();
  end

  // ------------------------------------------------------------------
  // Data pattern, CRC and band mapping
  // ------------------------------------------------------------------

  // Every bit varies with the actuator LBA and the word index
  function automatic logic [31:0] data_word(logic actuator, logic write, logic [47:0] actuator_lba, int word);
    logic [31:0] value;
    value = {actuator_lba[21:0], 10'(word)};
    value = value ^ {actuator, write, 4'd0, actuator_lba[47:22]};
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return value;
  endfunction

  // zlib.crc32 convention: reflected, initial and final inversion, bytes little endian
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value;
    value = crc ^ word;
    for (int i = 0; i < 32; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic void place(logic [47:0] lba, int band, output logic actuator, output logic [47:0] actuator_lba);
    int          shift;
    logic [47:0] mask;
    shift = 4 + band;
    mask = (48'd1 << shift) - 48'd1;
    actuator = lba[shift];
    actuator_lba = ((lba >> (shift + 1)) << shift) | (lba & mask);
  endfunction

  function automatic longint sector_key(int command, int sector);
    return longint'(command) * 65536 + longint'(sector);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  request_t    request_queue [$];
  int          next_id = 0;
  int          band_code_now = 0;

  logic        command_write        [COMMAND_LIMIT];
  logic [5:0]  command_tag          [COMMAND_LIMIT];
  logic [47:0] command_lba          [COMMAND_LIMIT];
  int          command_count        [COMMAND_LIMIT];
  int          command_band         [COMMAND_LIMIT];
  int          command_parts        [COMMAND_LIMIT];
  int          command_statuses     [COMMAND_LIMIT];
  int          command_sectors_read [COMMAND_LIMIT];
  logic        command_crc_error    [COMMAND_LIMIT];
  logic        command_media_error  [COMMAND_LIMIT];
  logic        command_accepted     [COMMAND_LIMIT];
  logic        command_complete     [COMMAND_LIMIT];
  longint      command_accept_cycle [COMMAND_LIMIT];

  int          tag_owner [64];
  int          completion_queue [$];
  int          write_queue [$];
  int          outstanding = 0;

  part_t       expected_parts [2][$];
  part_t       exec_parts [2][$];

  // Injected faults, by command and sector
  int          crc_fault [longint];
  logic        unchecked [longint];
  int          read_stop [longint];
  int          write_stop [longint];
  logic        part_error [longint];
  int          status_late [longint];
  int          crc_late [longint];

  initial begin
    for (int i = 0; i < COMMAND_LIMIT; i++) begin
      command_write[i] = 1'b0;
      command_tag[i] = '0;
      command_lba[i] = '0;
      command_count[i] = 0;
      command_band[i] = 0;
      command_parts[i] = 0;
      command_statuses[i] = 0;
      command_sectors_read[i] = 0;
      command_crc_error[i] = 1'b0;
      command_media_error[i] = 1'b0;
      command_accepted[i] = 1'b0;
      command_complete[i] = 1'b0;
      command_accept_cycle[i] = 0;
    end
    for (int t = 0; t < 64; t++) tag_owner[t] = -1;
  end

  function automatic int queue_command(logic write, logic [5:0] tag, logic [47:0] lba, int count, int after = -1, longint start_cycle = 0);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.tag = tag;
    request.lba = lba;
    request.count = count;
    request.after = after;
    request.start_cycle = start_cycle;
    next_id++;
    command_write[request.id] = write;
    command_count[request.id] = count;
    request_queue.push_back(request);
    return request.id;
  endfunction

  // Kind 1 sends a wrong CRC word, kind 2 changes a data word after the CRC was computed
  function automatic void inject_crc(int id, int sector, int kind);
    crc_fault[sector_key(id, sector)] = kind;
    unchecked[sector_key(id, sector)] = 1'b1;
    command_crc_error[id] = 1'b1;
  endfunction

  function automatic void inject_read_stop(int id, int first, int count, int delivered);
    read_stop[sector_key(id, first)] = delivered;
    for (int s = first + delivered; s < first + count; s++) unchecked[sector_key(id, s)] = 1'b1;
    command_media_error[id] = 1'b1;
  endfunction

  function automatic void inject_write_stop(int id, int first, int words);
    write_stop[sector_key(id, first)] = words;
    command_media_error[id] = 1'b1;
  endfunction

  function automatic void inject_part_error(int id, int first);
    part_error[sector_key(id, first)] = 1'b1;
    command_media_error[id] = 1'b1;
  endfunction

  // The CRC word follows the last data word after a pause
  function automatic void delay_crc(int id, int sector, int cycles);
    crc_late[sector_key(id, sector)] = cycles;
  endfunction

  function automatic void delay_status(int id, int first, int cycles);
    status_late[sector_key(id, first)] = cycles;
  endfunction

  function automatic void accept_command(request_t request);
    int          id;
    logic [47:0] lba;
    int          remaining;
    int          index;
    int          count;
    logic [47:0] band_size;
    logic        actuator;
    logic [47:0] actuator_lba;
    part_t       part;
    id = request.id;
    command_write[id] = request.write;
    command_tag[id] = request.tag;
    command_lba[id] = request.lba;
    command_count[id] = request.count;
    command_band[id] = band_code_now;
    command_accepted[id] = 1'b1;
    command_accept_cycle[id] = cycle;
    if (tag_owner[request.tag] >= 0) report_error($sformatf("bench reused outstanding tag %0d", request.tag));
    tag_owner[request.tag] = id;
    band_size = 48'd16 << band_code_now;
    lba = request.lba;
    remaining = request.count;
    index = 0;
    command_parts[id] = 0;
    while (remaining > 0) begin
      count = int'(band_size - (lba & (band_size - 48'd1)));
      if (count > remaining) count = remaining;
      place(lba, band_code_now, actuator, actuator_lba);
      part.write = request.write;
      part.lba = actuator_lba;
      part.count = count;
      part.command = id;
      part.first = index;
      expected_parts[actuator].push_back(part);
      command_parts[id]++;
      lba = lba + 48'(count);
      index += count;
      remaining -= count;
    end
    completion_queue.push_back(id);
    if (request.write && request.count > 0) write_queue.push_back(id);
    outstanding++;
  endfunction

  // ------------------------------------------------------------------
  // Test controls
  // ------------------------------------------------------------------

  int   rx_gap_percent     = 0;
  int   tx_gap_percent     = 0;
  int   read_gap_percent   = 0;
  int   write_gap_percent  = 0;
  int   part_gap_percent   = 0;
  int   cpl_gap_percent    = 0;
  int   status_delay_limit = 4;
  logic cpl_hold           = 1'b0;
  logic stall_check        = 1'b0;
  logic status_sync        = 1'b0;
  int   sync_delta [$];
  logic enable_expected    = 1'b0;
  logic checks_on          = 1'b0;
  logic selftest_watch     = 1'b0;

  // ------------------------------------------------------------------
  // Host command driver and completion consumer
  // ------------------------------------------------------------------

  request_t   presented;
  logic       presenting      = 1'b0;
  logic       cpl_ready_state = 1'b0;
  logic       cpl_waiting     = 1'b0;
  logic [5:0] cpl_tag_held    = '0;
  logic [2:0] cpl_status_held = '0;
  int         completions     = 0;

  function automatic int take_completion();
    int         id;
    logic [2:0] expected;
    if (completion_queue.size() == 0) begin
      report_error($sformatf("completion for tag %0d with nothing outstanding", cpl_tag));
      return -1;
    end
    id = completion_queue.pop_front();
    expected = {command_count[id] == 0, command_media_error[id], command_crc_error[id]};
    if (cpl_tag != command_tag[id]) begin
      report_error($sformatf("completion tag %0d, expected %0d (command %0d)", cpl_tag, command_tag[id], id));
    end
    if (cpl_status != expected) begin
      report_error($sformatf("completion status %b for tag %0d, expected %b", cpl_status, cpl_tag, expected));
    end
    if (!command_write[id] && command_sectors_read[id] != command_count[id]) begin
      report_error($sformatf("read tag %0d completed after %0d of %0d sectors", cpl_tag, command_sectors_read[id], command_count[id]));
    end
    if (command_statuses[id] != command_parts[id]) begin
      report_error($sformatf("tag %0d completed after %0d of %0d part statuses", cpl_tag, command_statuses[id], command_parts[id]));
    end
    command_complete[id] = 1'b1;
    tag_owner[command_tag[id]] = -1;
    outstanding--;
    completions++;
    return id;
  endfunction

  function automatic logic request_startable(request_t request);
    if (request.after >= 0 && !command_complete[request.after]) return 1'b0;
    return cycle >= request.start_cycle;
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (cpl_valid && cpl_ready_state) void'(take_completion());
      if (cpl_waiting && !(cpl_valid && cpl_tag == cpl_tag_held && cpl_status == cpl_status_held)) begin
        report_error("completion changed before cpl_ready");
      end
      if (!enable_expected && cmd_ready) report_error("cmd_ready high before the core was enabled");
    end
    cpl_waiting = checks_on && rst_n && cpl_valid && !cpl_ready_state;
    cpl_tag_held = cpl_tag;
    cpl_status_held = cpl_status;
    cpl_ready_state = !cpl_hold && !chance(cpl_gap_percent);
    cpl_ready <= cpl_ready_state;

    if (presenting && rst_n && cmd_ready) begin
      accept_command(presented);
      presenting = 1'b0;
    end
    if (!presenting && request_queue.size() > 0) begin
      if (request_startable(request_queue[0])) begin
        presented = request_queue.pop_front();
        presenting = 1'b1;
      end
    end
    cmd_valid <= presenting;
    cmd_write <= presented.write;
    cmd_tag   <= presented.tag;
    cmd_lba   <= presented.lba;
    cmd_count <= 16'(presented.count);
  end

  // ------------------------------------------------------------------
  // Host read consumer
  // ------------------------------------------------------------------

  logic        read_ready_state = 1'b0;
  logic        read_hold        = 1'b0;
  logic        read_limit_on    = 1'b0;
  longint      read_limit_key   = -1;
  int          read_limit_beats = 0;
  logic        read_waiting     = 1'b0;
  logic [63:0] read_data_held   = '0;
  logic [5:0]  read_tag_held    = '0;
  logic [15:0] read_sector_held = '0;
  logic        read_last_held   = 1'b0;
  int          sector_beat [longint];
  longint      first_beat_at [longint];
  longint      lane_sector [2] = '{-1, -1};
  longint      beat_count       = 0;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle  = -1;
  real         first_beat_ns    = 0.0;
  real         last_beat_ns     = 0.0;

  // The host stops taking beats once it has taken a given number of one sector
  function automatic logic read_limited();
    if (!read_limit_on || !sector_beat.exists(read_limit_key)) return 1'b0;
    return sector_beat[read_limit_key] >= read_limit_beats;
  endfunction

  function automatic void check_read_beat();
    int          id;
    int          sector;
    int          beat;
    longint      key;
    logic        actuator;
    logic [47:0] actuator_lba;
    logic [31:0] low_word;
    logic [31:0] high_word;
    id = tag_owner[host_rd_tag];
    if (id < 0 || command_write[id]) begin
      report_error($sformatf("read beat with tag %0d, which has no read outstanding", host_rd_tag));
      return;
    end
    sector = int'(host_rd_sector);
    if (sector >= command_count[id]) begin
      report_error($sformatf("read beat tag %0d sector %0d beyond count %0d", host_rd_tag, sector, command_count[id]));
      return;
    end
    key = sector_key(id, sector);
    beat = sector_beat.exists(key) ? sector_beat[key] : 0;
    place(command_lba[id] + 48'(sector), command_band[id], actuator, actuator_lba);
    if (beat == 0) begin
      first_beat_at[key] = cycle;
      if (lane_sector[actuator] >= 0) begin
        report_error($sformatf("tag %0d sector %0d started while actuator %0d sector is unfinished", host_rd_tag, sector, actuator));
      end
      lane_sector[actuator] = key;
    end else if (lane_sector[actuator] != key) begin
      report_error($sformatf("tag %0d sector %0d beat %0d out of sector order", host_rd_tag, sector, beat));
    end
    if (beat >= SECTOR_BEATS) begin
      report_error($sformatf("tag %0d sector %0d delivered twice", host_rd_tag, sector));
      return;
    end
    if (host_rd_last != (beat == SECTOR_BEATS - 1)) begin
      report_error($sformatf("host_rd_last %0d on beat %0d of tag %0d sector %0d", host_rd_last, beat, host_rd_tag, sector));
    end
    if (!unchecked.exists(key)) begin
      low_word = data_word(actuator, 1'b0, actuator_lba, 2 * beat);
      high_word = data_word(actuator, 1'b0, actuator_lba, 2 * beat + 1);
      if (host_rd_data != {high_word, low_word}) begin
        report_error($sformatf("read data tag %0d sector %0d beat %0d: %h, expected %h", host_rd_tag, sector, beat, host_rd_data, {high_word, low_word}));
      end
    end
    sector_beat[key] = beat + 1;
    if (beat == SECTOR_BEATS - 1) begin
      lane_sector[actuator] = -1;
      command_sectors_read[id]++;
    end
    beat_count++;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
      first_beat_ns = $realtime;
    end
    last_beat_cycle = cycle;
    last_beat_ns = $realtime;
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (host_rd_valid && read_ready_state) check_read_beat();
      if (read_waiting) begin
        if (!host_rd_valid || host_rd_data != read_data_held || host_rd_tag != read_tag_held
            || host_rd_sector != read_sector_held || host_rd_last != read_last_held) begin
          report_error("host_rd beat changed before host_rd_ready");
        end
      end
    end
    read_waiting = checks_on && rst_n && host_rd_valid && !read_ready_state;
    read_data_held = host_rd_data;
    read_tag_held = host_rd_tag;
    read_sector_held = host_rd_sector;
    read_last_held = host_rd_last;
    read_ready_state = !read_hold && !read_limited() && !chance(read_gap_percent);
    host_rd_ready <= read_ready_state;
  end

  // ------------------------------------------------------------------
  // Host write producer
  // ------------------------------------------------------------------

  logic        write_holding = 1'b0;
  int          write_sector  = 0;
  int          write_beat    = 0;
  logic [63:0] write_data    = '0;

  always @(posedge clk) begin
    int          id;
    logic        actuator;
    logic [47:0] actuator_lba;
    if (!rst_n) begin
      write_holding = 1'b0;
      write_sector = 0;
      write_beat = 0;
    end else begin
      if (write_holding && host_wr_ready) begin
        write_holding = 1'b0;
        write_beat++;
        if (write_beat == SECTOR_BEATS) begin
          write_beat = 0;
          write_sector++;
          if (write_sector == command_count[write_queue[0]]) begin
            write_sector = 0;
            void'(write_queue.pop_front());
          end
        end
      end
      if (!write_holding && write_queue.size() > 0 && !chance(write_gap_percent)) begin
        id = write_queue[0];
        place(command_lba[id] + 48'(write_sector), command_band[id], actuator, actuator_lba);
        write_data = {data_word(actuator, 1'b1, actuator_lba, 2 * write_beat + 1),
                      data_word(actuator, 1'b1, actuator_lba, 2 * write_beat)};
        write_holding = 1'b1;
      end
    end
    host_wr_valid <= write_holding;
    host_wr_data <= write_data;
  end

  // ------------------------------------------------------------------
  // Sequencers: part intake
  // ------------------------------------------------------------------

  logic [1:0]       part_ready_state = '0;
  logic [1:0]       part_waiting     = '0;
  logic [1:0][47:0] part_lba_held;
  logic [1:0][15:0] part_count_held;
  logic [1:0]       part_write_held;
  int               parts_taken [2] = '{0, 0};

  function automatic void take_part(int actuator);
    part_t part;
    if (expected_parts[actuator].size() == 0) begin
      report_error($sformatf("sequencer %0d got an unexpected part: write %0d lba %h count %0d", actuator,
                             part_write_seen[actuator], part_lba_seen[actuator], part_count_seen[actuator]));
      return;
    end
    part = expected_parts[actuator].pop_front();
    if (part_write_seen[actuator] != part.write || part_lba_seen[actuator] != part.lba
        || int'(part_count_seen[actuator]) != part.count) begin
      report_error($sformatf("sequencer %0d part: write %0d lba %h count %0d, expected write %0d lba %h count %0d",
                             actuator, part_write_seen[actuator], part_lba_seen[actuator], part_count_seen[actuator],
                             part.write, part.lba, part.count));
    end
    exec_parts[actuator].push_back(part);
    parts_taken[actuator]++;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        expected_parts[k].delete();
        part_waiting[k] = 1'b0;
      end else if (checks_on) begin
        if (part_valid_seen[k] && part_ready_state[k]) take_part(k);
        if (part_waiting[k] && !(part_valid_seen[k] && part_lba_seen[k] == part_lba_held[k]
            && part_count_seen[k] == part_count_held[k] && part_write_seen[k] == part_write_held[k])) begin
          report_error($sformatf("sequencer %0d part changed before seq_part_ready", k));
        end
        part_waiting[k] = part_valid_seen[k] && !part_ready_state[k];
      end
      part_lba_held[k] = part_lba_seen[k];
      part_count_held[k] = part_count_seen[k];
      part_write_held[k] = part_write_seen[k];
      part_ready_state[k] = !chance(part_gap_percent);
      part_ready_drive[k] <= part_ready_state[k];
    end
  end

  // ------------------------------------------------------------------
  // Sequencers and formatters: part execution
  // ------------------------------------------------------------------

  int          exec_state   [2] = '{EXEC_IDLE, EXEC_IDLE};
  part_t       exec_part    [2];
  int          exec_sector  [2] = '{0, 0};
  int          exec_word    [2] = '{0, 0};
  int          exec_total   [2] = '{0, 0};
  int          exec_stop    [2] = '{0, 0};
  logic        exec_error   [2] = '{1'b0, 1'b0};
  int          exec_wait    [2] = '{0, 0};
  int          exec_gap     [2] = '{0, 0};
  logic [31:0] exec_crc     [2] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
  logic        rx_holding   [2] = '{1'b0, 1'b0};
  logic [31:0] rx_word      [2] = '{32'd0, 32'd0};
  logic        rx_word_last [2] = '{1'b0, 1'b0};
  logic        tx_accepting [2] = '{1'b0, 1'b0};
  logic        tx_waiting   [2] = '{1'b0, 1'b0};
  logic [31:0] tx_data_held [2] = '{32'd0, 32'd0};
  logic        sync_ready   [2] = '{1'b0, 1'b0};
  logic        sync_go      [2] = '{1'b0, 1'b0};
  int          stall_cycles [2] = '{0, 0};
  int          sectors_sent [2] = '{0, 0};
  int          sectors_taken [2] = '{0, 0};
  int          stray_words  [2] = '{0, 0};
  int          crc_wait     [2] = '{0, 0};
  logic [32:0] cut_words    [2][$];
  logic        lockstep         = 1'b0;
  int          lead_delay   [2] = '{0, 0};
  int          catch_delay  [2] = '{0, 0};
  int          lockstep_word    = 1022;
  logic        tx_hold_on   [2] = '{1'b0, 1'b0};
  int          tx_hold_id   [2] = '{-1, -1};
  int          tx_hold_words [2] = '{0, 0};

  // The formatter stops taking words once it has taken a given number of one command's part
  function automatic logic tx_held(int k);
    return tx_hold_on[k] && exec_part[k].command == tx_hold_id[k] && exec_total[k] >= tx_hold_words[k];
  endfunction

  function automatic void start_part(int k);
    longint key;
    exec_part[k] = exec_parts[k].pop_front();
    key = sector_key(exec_part[k].command, exec_part[k].first);
    exec_sector[k] = 0;
    exec_word[k] = 0;
    exec_total[k] = 0;
    exec_crc[k] = 32'hFFFF_FFFF;
    exec_gap[k] = 0;
    exec_error[k] = part_error.exists(key);
    sync_go[k] = 1'b0;
    if (exec_part[k].write) begin
      exec_stop[k] = write_stop.exists(key) ? write_stop[key] : -1;
      exec_state[k] = EXEC_WRITE;
    end else begin
      exec_stop[k] = read_stop.exists(key) ? read_stop[key] : exec_part[k].count;
      exec_state[k] = EXEC_READ;
    end
  endfunction

  function automatic void end_part(int k, logic error, int gap);
    exec_state[k] = EXEC_STATUS;
    exec_error[k] = exec_error[k] | error;
    exec_wait[k] = random_below(status_delay_limit + 1);
    if (status_late.exists(sector_key(exec_part[k].command, exec_part[k].first))) begin
      exec_wait[k] = status_late[sector_key(exec_part[k].command, exec_part[k].first)];
    end
    exec_gap[k] = gap;
  endfunction

  function automatic void receive_tx_word(int k);
    logic        actuator;
    logic [31:0] expected;
    actuator = 1'(k);
    if (exec_word[k] < SECTOR_WORDS) begin
      expected = data_word(actuator, 1'b1, exec_part[k].lba + 48'(exec_sector[k]), exec_word[k]);
      exec_crc[k] = crc_step(exec_crc[k], tx_data_seen[k]);
      if (tx_last_seen[k]) report_error($sformatf("channel %0d tx_last on word %0d", k, exec_word[k]));
    end else begin
      expected = ~exec_crc[k];
      if (!tx_last_seen[k]) report_error($sformatf("channel %0d tx_last missing on the CRC word", k));
    end
    if (tx_data_seen[k] != expected) begin
      report_error($sformatf("channel %0d tx word %0d of lba %h: %h, expected %h", k, exec_word[k],
                             exec_part[k].lba + 48'(exec_sector[k]), tx_data_seen[k], expected));
    end
    exec_word[k]++;
    exec_total[k]++;
    if (exec_word[k] == SECTOR_WORDS + 1) begin
      exec_word[k] = 0;
      exec_sector[k]++;
      exec_crc[k] = 32'hFFFF_FFFF;
      sectors_taken[k]++;
    end
  endfunction

  function automatic int crc_late_cycles(int k);
    longint key;
    key = sector_key(exec_part[k].command, exec_part[k].first + exec_sector[k]);
    return crc_late.exists(key) ? crc_late[key] : 0;
  endfunction

  function automatic void next_rx_word(int k);
    longint key;
    logic   actuator;
    actuator = 1'(k);
    key = sector_key(exec_part[k].command, exec_part[k].first + exec_sector[k]);
    if (exec_word[k] == 0) exec_crc[k] = 32'hFFFF_FFFF;
    if (exec_word[k] < SECTOR_WORDS) begin
      rx_word[k] = data_word(actuator, 1'b0, exec_part[k].lba + 48'(exec_sector[k]), exec_word[k]);
      exec_crc[k] = crc_step(exec_crc[k], rx_word[k]);
      if (crc_fault.exists(key) && crc_fault[key] == 2 && exec_word[k] == 517) rx_word[k] = rx_word[k] ^ 32'h0001_0000;
      rx_word_last[k] = 1'b0;
    end else begin
      rx_word[k] = ~exec_crc[k];
      if (crc_fault.exists(key) && crc_fault[key] == 1) rx_word[k] = rx_word[k] ^ 32'h0000_0100;
      rx_word_last[k] = 1'b1;
    end
    rx_holding[k] = 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [1:0] pulse;
    logic       both_reading;
    pulse = '0;
    both_reading = exec_state[0] == EXEC_READ && exec_state[1] == EXEC_READ;
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        exec_parts[k].delete();
        exec_state[k] = EXEC_IDLE;
        rx_holding[k] = 1'b0;
        tx_accepting[k] = 1'b0;
        tx_waiting[k] = 1'b0;
        sync_ready[k] = 1'b0;
      end else begin
        if (exec_state[k] == EXEC_IDLE && exec_parts[k].size() > 0) start_part(k);

        // Words of an abandoned sector, sent with no part outstanding
        if (exec_state[k] == EXEC_IDLE && exec_parts[k].size() == 0) begin
          if (rx_holding[k] && rx_ready_seen[k]) begin
            rx_holding[k] = 1'b0;
            stray_words[k]--;
          end
          if (!rx_holding[k] && stray_words[k] > 0) begin
            rx_word[k] = 32'h5A5A_0000 | 32'(stray_words[k]);
            rx_word_last[k] = 1'b0;
            if (cut_words[k].size() > 0) {rx_word_last[k], rx_word[k]} = cut_words[k].pop_front();
            rx_holding[k] = 1'b1;
          end
        end

        // Formatter to block
        if (exec_state[k] == EXEC_READ) begin
          if (rx_holding[k] && rx_ready_seen[k]) begin
            rx_holding[k] = 1'b0;
            exec_word[k]++;
            if (exec_word[k] == SECTOR_WORDS + 1) begin
              exec_word[k] = 0;
              exec_sector[k]++;
              sectors_sent[k]++;
            end
          end else if (rx_holding[k] && exec_word[k] > 0) begin
            stall_cycles[k]++;
            if (stall_check) report_error($sformatf("formatter %0d stalled at word %0d of a sector", k, exec_word[k]));
          end
          if (!rx_holding[k]) begin
            if (exec_sector[k] < exec_stop[k]) begin
              if (exec_word[k] == SECTOR_WORDS && crc_wait[k] < crc_late_cycles(k)) begin
                crc_wait[k]++;
              end else if (lockstep && exec_sector[k] == 0 && exec_word[k] == 0 && !both_reading) begin
                crc_wait[k] = 0;
              end else if (lockstep && exec_sector[k] == 0 && exec_word[k] == 0 && crc_wait[k] < lead_delay[k]) begin
                crc_wait[k]++;
              end else if (lockstep && exec_sector[k] == 0 && exec_word[k] == lockstep_word && crc_wait[k] < catch_delay[k]) begin
                crc_wait[k]++;
              end else if (!chance(rx_gap_percent)) begin
                crc_wait[k] = 0;
                next_rx_word(k);
              end
            end else begin
              end_part(k, exec_stop[k] < exec_part[k].count, 0);
            end
          end
        end

        // Block to formatter
        if (exec_state[k] == EXEC_WRITE) begin
          if (tx_waiting[k] && exec_stop[k] < 0 && !(tx_valid_seen[k] && tx_data_seen[k] == tx_data_held[k])) begin
            report_error($sformatf("channel %0d tx word changed before tx_ready", k));
          end
          if (tx_accepting[k] && tx_valid_seen[k]) begin
            receive_tx_word(k);
            if (exec_sector[k] == exec_part[k].count) begin
              end_part(k, 1'b0, 0);
            end else if (exec_stop[k] >= 0 && exec_total[k] == exec_stop[k]) begin
              end_part(k, 1'b1, 16);
            end
          end else if (exec_stop[k] == 0) begin
            end_part(k, 1'b1, 16);
          end
          tx_waiting[k] = tx_valid_seen[k] && !tx_accepting[k];
          tx_data_held[k] = tx_data_seen[k];
        end
        if (exec_state[k] != EXEC_WRITE) tx_waiting[k] = 1'b0;

        // Part status
        if (exec_state[k] == EXEC_STATUS) begin
          if (status_sync && !sync_go[k]) begin
            sync_ready[k] = 1'b1;
          end else if (exec_wait[k] > 0) begin
            exec_wait[k]--;
          end else begin
            pulse[k] = 1'b1;
            stat_error_drive[k] <= exec_error[k];
            command_statuses[exec_part[k].command]++;
            exec_state[k] = (exec_gap[k] > 0) ? EXEC_GAP : EXEC_IDLE;
          end
        end else if (exec_state[k] == EXEC_GAP) begin
          exec_gap[k]--;
          if (exec_gap[k] <= 0) exec_state[k] = EXEC_IDLE;
        end
      end
    end

    // Both statuses released together, the second one delta cycles later
    if (sync_ready[0] && sync_ready[1]) begin
      int delta;
      delta = (sync_delta.size() > 0) ? sync_delta.pop_front() : 0;
      exec_wait[0] = (delta < 0) ? -delta : 0;
      exec_wait[1] = (delta > 0) ? delta : 0;
      sync_go[0] = 1'b1;
      sync_go[1] = 1'b1;
      sync_ready[0] = 1'b0;
      sync_ready[1] = 1'b0;
    end

    for (int k = 0; k < 2; k++) begin
      tx_accepting[k] = rst_n && exec_state[k] == EXEC_WRITE && !tx_held(k) && !chance(tx_gap_percent);
      tx_ready_drive[k] <= tx_accepting[k];
      rx_valid_drive[k] <= rx_holding[k];
      rx_data_drive[k] <= rx_word[k];
      rx_last_drive[k] <= rx_word_last[k];
      stat_valid_drive[k] <= pulse[k];
    end
  end

  // ------------------------------------------------------------------
  // Reset and self-test monitors
  // ------------------------------------------------------------------

  int     core_reset_cycles  = 0;
  int     core_reset_pclks   = 0;
  longint selftest_active    = 0;
  longint selftest_first     = -1;
  longint selftest_last      = -1;

  always @(posedge clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (checks_on && core_reset_cycles >= 2) begin
      if (cmd_ready) report_error("cmd_ready high in core reset");
      if (ch0_rx_ready || ch1_rx_ready) report_error("rx_ready high in core reset");
      if (host_wr_ready) report_error("host_wr_ready high in core reset");
      if (host_rd_valid) report_error("host_rd_valid high in core reset");
      if (cpl_valid) report_error("cpl_valid high in core reset");
      if (seq0_part_valid || seq1_part_valid) report_error("seq_part_valid high in core reset");
      if (ch0_tx_valid || ch1_tx_valid) report_error("tx_valid high in core reset");
    end
    if (checks_on && selftest_watch && rst_n && !ch0_rx_ready && !ch1_rx_ready) begin
      selftest_active++;
      if (selftest_first < 0) selftest_first = cycle;
      selftest_last = cycle;
      if (cmd_ready) report_error("cmd_ready high while the self-test runs");
      if (host_wr_ready) report_error("host_wr_ready high while the self-test runs");
      if (outstanding != 0) report_error($sformatf("self-test runs with %0d commands outstanding", outstanding));
    end
  end

  // The core reset clears these ports asynchronously, so they are judged a tenth
  // of a period after rst_n falls. A port flop that lost its reset but loads 0 at
  // the first edge would pass the check above.
  always @(negedge rst_n) begin
    #(clk_period_ns * 0.1);
    if (!rst_n) begin
      if (cmd_ready || cpl_valid) report_error("command port open just after the core reset asserted");
      if (seq0_part_valid || seq1_part_valid) report_error("seq_part_valid high just after the core reset asserted");
      if (ch0_rx_ready || ch1_rx_ready) report_error("rx_ready high just after the core reset asserted");
      if (ch0_tx_valid || ch1_tx_valid) report_error("tx_valid high just after the core reset asserted");
      if (host_rd_valid || host_wr_ready) report_error("host port open just after the core reset asserted");
    end
  end

  always @(posedge apb_pclk) begin
    core_reset_pclks = rst_n ? 0 : core_reset_pclks + 1;
    if (checks_on && !apb_presetn && apb_pready) report_error("apb_pready high in APB reset");
    if (checks_on && core_reset_pclks >= 5 && apb_pready) report_error("apb_pready high in core reset");
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  logic apb_busy = 1'b0;

  // Called at a rising edge of apb_pclk. Inputs change 1 ns after the edge,
  // so that flops behind the design's clock gates never see them early.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic release_reset,
                              output logic [31:0] read_data, output logic slave_error, output logic aborted);
    int waited;
    aborted = 1'b0;
    read_data = '0;
    slave_error = 1'b0;
    #(1.0);
    if (release_reset) apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    if (!apb_presetn) begin
      aborted = 1'b1;
    end else begin
      #(1.0);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) break;
        waited++;
        if (waited > 4000) begin
          report_error($sformatf("APB access to %h timed out", address));
          aborted = 1'b1;
          break;
        end
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    logic aborted;
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    @(posedge apb_pclk);
    apb_transfer(write, address, data, 1'b0, read_data, slave_error, aborted);
    if (aborted) report_error($sformatf("APB access to %h aborted", address));
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        slave_error;
    apb_access(1'b1, address, data, read_data, slave_error);
    if (slave_error) report_error($sformatf("PSLVERR on write of %h to %h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    apb_access(1'b0, address, 32'd0, data, slave_error);
    if (slave_error) report_error($sformatf("PSLVERR on read of %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Common sequences
  // ------------------------------------------------------------------

  task automatic finish_run();
    $display("checked %0d completions, %0d read beats, %0d parts, %0d sectors from and %0d to the formatters",
             completions, beat_count, parts_taken[0] + parts_taken[1], sectors_sent[0] + sectors_sent[1],
             sectors_taken[0] + sectors_taken[1]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Resets start high so that both domains see an asserting edge
  task automatic power_on_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_tag = '0;
    cmd_lba = '0;
    cmd_count = '0;
    cpl_ready = 1'b0;
    host_rd_ready = 1'b0;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    rx_valid_drive = '0;
    rx_data_drive = '0;
    rx_last_drive = '0;
    tx_ready_drive = '0;
    part_ready_drive = '0;
    stat_valid_drive = '0;
    stat_error_drive = '0;
    repeat (4) @(posedge apb_pclk);
    #(1.0);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge clk);
    checks_on = 1'b1;
    repeat (4) @(posedge apb_pclk);
    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic program_band(int band);
    apb_write(REG_BAND, 32'(band));
    band_code_now = band;
    apb_expect(REG_BAND, 32'(band), 32'hF);
  endtask

  task automatic firmware_start(int band);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_write(REG_RESET_STATUS, 32'd1);
    apb_expect(REG_RESET_STATUS, 32'd0, 32'd1);
    program_band(band);
    enable_expected = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    apb_expect(REG_CTRL, 32'd1, 32'd1);
  endtask

  function automatic logic traffic_done();
    return request_queue.size() == 0 && !presenting && completion_queue.size() == 0 && write_queue.size() == 0
        && expected_parts[0].size() == 0 && expected_parts[1].size() == 0
        && exec_parts[0].size() == 0 && exec_parts[1].size() == 0
        && exec_state[0] == EXEC_IDLE && exec_state[1] == EXEC_IDLE;
  endfunction

  function automatic void dump_state();
    $display("state: requests %0d presenting %0d completions due %0d writes due %0d outstanding %0d",
             request_queue.size(), presenting, completion_queue.size(), write_queue.size(), outstanding);
    for (int k = 0; k < 2; k++) begin
      $display("state: actuator %0d expected parts %0d queued parts %0d exec state %0d sector %0d word %0d",
               k, expected_parts[k].size(), exec_parts[k].size(), exec_state[k], exec_sector[k], exec_word[k]);
    end
    if (completion_queue.size() > 0) begin
      $display("state: oldest command %0d tag %0d sectors read %0d of %0d, statuses %0d of %0d",
               completion_queue[0], command_tag[completion_queue[0]], command_sectors_read[completion_queue[0]],
               command_count[completion_queue[0]], command_statuses[completion_queue[0]], command_parts[completion_queue[0]]);
    end
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited >= limit) begin
        report_error("traffic did not finish");
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_quiet();
    wait_cycles(8);
    apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
  endtask

  function automatic void set_gaps(int rx, int tx, int read, int write, int part, int completion);
    rx_gap_percent = rx;
    tx_gap_percent = tx;
    read_gap_percent = read;
    write_gap_percent = write;
    part_gap_percent = part;
    cpl_gap_percent = completion;
  endfunction

  logic running_seen = 1'b0;

  task automatic start_selftest(output logic ran, output logic [31:0] status);
    longint previous;
    int     polls;
    previous = selftest_active;
    running_seen = 1'b0;
    apb_write(REG_MBIST_CTRL, 32'd1);
    wait_cycles(24);
    polls = 0;
    forever begin
      apb_read(REG_MBIST_STATUS, status);
      if (status[0]) running_seen = 1'b1;
      if (!status[0] && (status[1] || status[3])) break;
      polls++;
      if (polls > 2000) begin
        report_error("self-test did not finish");
        finish_run();
      end
    end
    ran = selftest_active != previous;
  endtask

  // ------------------------------------------------------------------
  // Run 1: sustained dual read with an idle tail
  // ------------------------------------------------------------------

  logic load_active   = 1'b0;
  logic idle_tail     = 1'b0;
  logic stall_allowed = 1'b0;
  int   level_peak [2] = '{0, 0};
  int   stall_seen [2] = '{0, 0};

  task automatic poll_levels();
    logic [31:0] value;
    while (load_active) begin
      apb_read(REG_CHAN_STATUS, value);
      if (int'(value[4:0]) > level_peak[0]) level_peak[0] = int'(value[4:0]);
      if (int'(value[12:8]) > level_peak[1]) level_peak[1] = int'(value[12:8]);
      if (value[5]) stall_seen[0]++;
      if (value[13]) stall_seen[1]++;
      if (!stall_allowed && (value[5] || value[13])) report_error($sformatf("CHAN_STATUS shows a stall: %h", value));
      if (value[4:0] > 5'd16 || value[12:8] > 5'd16) report_error($sformatf("CHAN_STATUS level above 16: %h", value));
      if (value[31:14] != '0 || value[7:6] != '0) report_error($sformatf("CHAN_STATUS reserved bits set: %h", value));
    end
  endtask

  task automatic test_workload();
    real rate;
    real idle_start_ns;
    firmware_start(3);
    set_gaps(0, 0, 0, 0, 0, 0);
    stall_check = 1'b1;
    load_active = 1'b1;
    fork
      poll_levels();
    join_none
    void'(queue_command(1'b0, 6'd1, 48'd0, 8));
    void'(queue_command(1'b0, 6'd2, 48'd128, 8));
    wait_idle(30000);
    load_active = 1'b0;
    stall_check = 1'b0;
    rate = real'(beat_count) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE host_rate %0.4f", rate);
    $display("FIGURE load_start_ns %0.1f", first_beat_ns);
    $display("FIGURE load_end_ns %0.1f", last_beat_ns);
    $display("FIGURE ch0_inbound_peak %0d", level_peak[0]);
    $display("FIGURE ch1_inbound_peak %0d", level_peak[1]);
    $display("FIGURE formatter_stall_cycles %0d", stall_cycles[0] + stall_cycles[1]);
    if (beat_count != 2 * 8 * SECTOR_BEATS) report_error($sformatf("%0d read beats, expected %0d", beat_count, 2 * 8 * SECTOR_BEATS));
    if (rate < 0.95) report_error($sformatf("host rate %0.4f below 0.95", rate));
    wait_cycles(40);
    check_quiet();

    // Idle tail: channels, host and APB quiet with the clocks running
    wait_cycles(20);
    idle_start_ns = $realtime;
    idle_tail = 1'b1;
    repeat (1500) begin
      @(posedge clk);
      if (host_rd_valid || cpl_valid || ch0_tx_valid || ch1_tx_valid || seq0_part_valid || seq1_part_valid) begin
        report_error("output activity during the idle tail");
      end
    end
    idle_tail = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // ------------------------------------------------------------------
  // Run 2: band boundaries and band codes
  // ------------------------------------------------------------------

  task automatic test_bands();
    watchdog_ns = 8.0e6;
    firmware_start(0);
    set_gaps(5, 10, 20, 10, 20, 10);
    void'(queue_command(1'b0, 6'd10, 48'd10, 12));
    void'(queue_command(1'b1, 6'd11, 48'd30, 5));
    void'(queue_command(1'b0, 6'd12, 48'd0, 0));
    void'(queue_command(1'b1, 6'd14, 48'd63, 2));
    void'(queue_command(1'b0, 6'd13, 48'd13, 22));
    wait_idle(60000);
    check_quiet();

    // Ten parts, so that many parts of one command are outstanding at once
    set_gaps(0, 0, 0, 0, 0, 0);
    void'(queue_command(1'b0, 6'd15, 48'd111, 130));
    wait_idle(90000);
    check_quiet();
    set_gaps(5, 10, 20, 10, 20, 10);

    program_band(15);
    void'(queue_command(1'b0, 6'd20, 48'd524286, 4));
    void'(queue_command(1'b1, 6'd21, 48'd1572862, 3));
    void'(queue_command(1'b0, 6'd22, 48'h7FFF_FFFF_FFFF, 2));
    void'(queue_command(1'b1, 6'd23, 48'hFFFF_FFFF_FFFE, 1));
    wait_idle(30000);
    check_quiet();

    program_band(9);
    void'(queue_command(1'b0, 6'd30, 48'd8191, 2));
    void'(queue_command(1'b1, 6'd31, 48'd16383, 2));
    wait_idle(20000);
    check_quiet();

    // A write part of more than 256 sectors
    set_gaps(0, 0, 0, 0, 0, 0);
    program_band(5);
    void'(queue_command(1'b1, 6'd40, 48'd0, 257));
    void'(queue_command(1'b0, 6'd41, 48'd512, 1));
    wait_idle(300000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 3: CRC errors
  // ------------------------------------------------------------------

  task automatic test_crc();
    int id;
    firmware_start(0);
    set_gaps(0, 0, 10, 0, 0, 0);
    id = queue_command(1'b0, 6'd1, 48'd0, 3);
    inject_crc(id, 1, 1);
    void'(queue_command(1'b0, 6'd2, 48'd16, 2));
    id = queue_command(1'b0, 6'd3, 48'd14, 4);
    inject_crc(id, 3, 2);
    void'(queue_command(1'b1, 6'd4, 48'd40, 2));
    void'(queue_command(1'b0, 6'd5, 48'd3, 1));
    void'(queue_command(1'b0, 6'd6, 48'd18, 1));
    wait_idle(30000);
    check_quiet();

    // Failures next to part boundaries while the rings are backed up
    set_gaps(0, 0, 70, 0, 0, 0);
    void'(queue_command(1'b0, 6'd7, 48'd19, 2));
    id = queue_command(1'b0, 6'd8, 48'd21, 2);
    inject_crc(id, 0, 1);
    id = queue_command(1'b0, 6'd9, 48'd23, 1);
    inject_crc(id, 0, 2);
    void'(queue_command(1'b0, 6'd10, 48'd24, 1));
    id = queue_command(1'b0, 6'd11, 48'd5, 3);
    inject_crc(id, 2, 1);
    id = queue_command(1'b0, 6'd12, 48'd8, 1);
    inject_crc(id, 0, 1);
    void'(queue_command(1'b0, 6'd13, 48'd9, 1));
    wait_idle(60000);
    check_quiet();

    // CRC words that arrive after the lane has written the whole sector, on both channels
    set_gaps(0, 0, 0, 0, 0, 0);
    for (int k = 0; k < 2; k++) begin
      id = queue_command(1'b0, 6'(20 + 4 * k), 48'(16 * k + 2), 1);
      inject_crc(id, 0, 1);
      id = queue_command(1'b0, 6'(21 + 4 * k), 48'(16 * k + 3), 2);
      delay_crc(id, 0, 40);
      inject_crc(id, 1, 2);
      delay_crc(id, 1, 40);
      id = queue_command(1'b0, 6'(22 + 4 * k), 48'(16 * k + 5), 1);
      inject_crc(id, 0, 1);
      delay_crc(id, 0, 40);
    end
    wait_idle(60000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 4: full tracker and tag reuse
  // ------------------------------------------------------------------

  task automatic test_tracker();
    int          id;
    int          depth;
    int          stable;
    logic [31:0] value;
    firmware_start(0);
    set_gaps(0, 0, 0, 0, 0, 0);
    cpl_hold = 1'b1;

    // One command more than the largest depth, so that the port closes at any depth
    for (int i = 0; i <= TRACK_MAX; i++) begin
      case (i % 4)
        0:       void'(queue_command(1'b0, 6'(i), 48'(i * 4), 1));
        2:       void'(queue_command(1'b1, 6'(i), 48'(i * 4 + 1), 1));
        default: void'(queue_command(1'b0, 6'(i), 48'(i), 0));
      endcase
    end

    // Wait until the accepted commands have moved all their data and no more are taken
    stable = 0;
    for (int waited = 0; waited < 60000 && stable < 300; waited++) begin
      @(posedge clk);
      if (presenting && !cmd_ready && write_queue.size() == 0 && expected_parts[0].size() == 0
          && expected_parts[1].size() == 0 && exec_parts[0].size() == 0 && exec_parts[1].size() == 0
          && exec_state[0] == EXEC_IDLE && exec_state[1] == EXEC_IDLE) begin
        stable++;
      end else begin
        stable = 0;
      end
    end

    // The depth is what the port took before it closed
    depth = outstanding;
    $display("FIGURE track_depth %0d", depth);
    if (depth < TRACK_MIN || depth > TRACK_MAX) report_error($sformatf("tracker took %0d commands before it closed", depth));
    apb_read(REG_STATUS, value);
    if (int'(value[5:0]) != depth || value[8]) report_error($sformatf("STATUS %h with %0d commands outstanding", value, depth));
    if (command_accepted[depth]) report_error($sformatf("command %0d accepted with the tracker full", depth));
    if (!presenting || !cmd_valid) report_error($sformatf("command %0d not offered", depth));
    repeat (200) begin
      @(posedge clk);
      if (cmd_ready) report_error("cmd_ready high with the tracker full");
    end
    if (!cpl_valid || cpl_tag != 6'd0) report_error("oldest completion not presented while held");

    // One completion frees one entry
    cpl_hold = 1'b0;
    wait (completions > 0);
    cpl_hold = 1'b1;
    wait_cycles(100);
    if (!command_accepted[depth]) report_error("command not accepted after a completion freed an entry");
    if (outstanding != depth) report_error($sformatf("%0d commands outstanding after %0d completions, expected %0d", outstanding, completions, depth));
    apb_read(REG_STATUS, value);
    if (int'(value[5:0]) != depth) report_error($sformatf("STATUS %h after %0d completions, expected a count of %0d", value, completions, depth));
    cpl_hold = 1'b0;
    wait_idle(40000);
    if (completions != TRACK_MAX + 1) report_error($sformatf("%0d completions, expected %0d", completions, TRACK_MAX + 1));
    check_quiet();

    // Tag reused in the cycle after its completion
    id = queue_command(1'b0, 6'd9, 48'd3, 1);
    id = queue_command(1'b1, 6'd9, 48'd20, 1, id);
    id = queue_command(1'b0, 6'd9, 48'd4, 1, id);
    id = queue_command(1'b0, 6'd9, 48'd15, 2, id);
    id = queue_command(1'b0, 6'd9, 48'd31, 2, id);
    id = queue_command(1'b1, 6'd9, 48'd0, 0, id);
    id = queue_command(1'b0, 6'd9, 48'd7, 1, id);
    wait_idle(40000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 5: both parts of a command ending together
  // ------------------------------------------------------------------

  task automatic test_same_end();
    int id;
    firmware_start(0);
    set_gaps(0, 0, 0, 0, 0, 0);
    status_sync = 1'b1;
    sync_delta = '{0, 0, 0, 1, -1, 0, 2, -2, 0, 0, 1};
    void'(queue_command(1'b1, 6'd1, 48'd15, 2));
    void'(queue_command(1'b0, 6'd2, 48'd47, 2));
    void'(queue_command(1'b1, 6'd3, 48'd78, 4));
    void'(queue_command(1'b0, 6'd4, 48'd111, 2));
    void'(queue_command(1'b1, 6'd5, 48'd143, 2));
    void'(queue_command(1'b0, 6'd6, 48'd175, 2));
    void'(queue_command(1'b1, 6'd7, 48'd207, 2));
    id = queue_command(1'b0, 6'd8, 48'd239, 2);
    inject_part_error(id, 0);
    inject_part_error(id, 1);
    id = queue_command(1'b1, 6'd9, 48'd271, 2);
    inject_part_error(id, 0);
    inject_part_error(id, 1);
    void'(queue_command(1'b0, 6'd10, 48'd303, 2));
    void'(queue_command(1'b1, 6'd11, 48'd335, 2));
    wait_idle(40000);
    status_sync = 1'b0;
    check_quiet();

    // Both channels meet at one bank near the end of a sector. The channel whose formatter ran
    // one word ahead wins there, since the other used that bank last, so its sector commits
    // first and its host lane's first beat leaves first.
    lockstep = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      int     leader;
      longint lead_cycle;
      longint other_cycle;
      leader = trial % 2;
      lockstep_word = 1016 + trial / 2;
      lead_delay = '{leader, 1 - leader};
      catch_delay = '{1 - leader, leader};
      id = queue_command(1'b0, 6'd12, 48'd15 + 48'(32 * trial), 2);
      wait_idle(20000);
      lead_cycle = first_beat_at[sector_key(id, leader)];
      other_cycle = first_beat_at[sector_key(id, 1 - leader)];
      $display("bank %0d met: actuator %0d leads, first beats at %0d and %0d", lockstep_word % 8, leader, lead_cycle, other_cycle);
      if (lead_cycle >= other_cycle) report_error($sformatf("bank %0d: actuator %0d, which led, was not read first", lockstep_word % 8, leader));
    end
    lockstep = 1'b0;
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // APB access that a reset may cut
  // ------------------------------------------------------------------

  logic        sweep_done = 1'b0;
  logic [31:0] sweep_data = '0;
  logic        sweep_error = 1'b0;

  task automatic sweep_access(logic write, logic [11:0] address, logic [31:0] data, logic may_abort);
    logic aborted;
    sweep_done = 1'b0;
    @(posedge apb_pclk);
    apb_transfer(write, address, data, 1'b0, sweep_data, sweep_error, aborted);
    if (aborted && !may_abort) report_error($sformatf("APB access to %h aborted", address));
    sweep_done = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Run 6: core reset alone in mid-traffic
  // ------------------------------------------------------------------

  function automatic void flush_models();
    request_queue.delete();
    presenting = 1'b0;
    completion_queue.delete();
    write_queue.delete();
    for (int k = 0; k < 2; k++) begin
      expected_parts[k].delete();
      exec_parts[k].delete();
      lane_sector[k] = -1;
    end
    for (int t = 0; t < 64; t++) tag_owner[t] = -1;
    outstanding = 0;
  endfunction

  task automatic test_core_reset();
    logic [31:0] read_data;
    logic        slave_error;
    int          id;
    int          stalled;
    int          first_ready [2];
    int          words_taken [2];
    logic        staged;
    firmware_start(0);
    set_gaps(0, 0, 0, 0, 0, 0);
    void'(queue_command(1'b0, 6'd1, 48'd0, 3));
    void'(queue_command(1'b1, 6'd2, 48'd16, 3));
    void'(queue_command(1'b0, 6'd3, 48'd20, 2));
    void'(queue_command(1'b1, 6'd4, 48'd4, 2));
    wait_cycles(1800);
    if (outstanding == 0 || exec_state[0] == EXEC_IDLE || exec_state[1] == EXEC_IDLE) report_error("no traffic in flight at the core reset");

    // APB read in flight across the reset
    fork
      sweep_access(1'b0, REG_ID, 32'd0, 1'b0);
    join_none
    repeat (2) @(posedge apb_pclk);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    enable_expected = 1'b0;
    flush_models();

    // First command offered in the first cycle after the reset, for band code 2
    id = queue_command(1'b0, 6'd5, 48'd20, 2);
    wait_cycles(6);
    #(1.0);
    rst_n = 1'b1;
    if (!cmd_valid) report_error("command not offered in the first cycle after the core reset");

    wait (sweep_done);
    if (sweep_data != ID_VALUE || sweep_error) report_error($sformatf("ID read across the core reset returned %h", sweep_data));
    apb_expect(REG_RESET_STATUS, 32'd1, 32'd1);
    apb_access(1'b1, REG_CTRL, 32'd1, read_data, slave_error);
    if (!slave_error) report_error("core enable accepted while RESET_STATUS.core_reset is set");
    apb_expect(REG_CTRL, 32'd0, 32'd1);
    apb_expect(REG_BAND, 32'd0, 32'hF);
    wait_cycles(50);
    if (command_accepted[id]) report_error("command accepted before the core was enabled");
    program_band(2);
    apb_write(REG_RESET_STATUS, 32'd1);
    apb_expect(REG_RESET_STATUS, 32'd0, 32'd1);
    enable_expected = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    apb_expect(REG_CTRL, 32'd1, 32'd1);
    wait_idle(20000);
    check_quiet();

    set_gaps(5, 10, 10, 10, 10, 10);
    void'(queue_command(1'b0, 6'd1, 48'd64, 2));
    void'(queue_command(1'b1, 6'd2, 48'd0, 2));
    void'(queue_command(1'b0, 6'd3, 48'd62, 4));
    wait_idle(30000);
    check_quiet();

    // Core reset with formatter 0 stalled mid-sector behind a full inbound FIFO
    set_gaps(0, 0, 0, 0, 0, 0);
    read_hold = 1'b1;
    stalled = stall_cycles[0];
    void'(queue_command(1'b0, 6'd6, 48'd32, 4));
    for (int waited = 0; waited < 20000 && stall_cycles[0] < stalled + 100; waited++) @(posedge clk);
    apb_read(REG_CHAN_STATUS, read_data);
    if (read_data[5:0] != 6'h30) report_error($sformatf("CHAN_STATUS %h before the core reset, expected a stall at level 16", read_data));
    @(posedge clk);
    #(1.0);
    rst_n = 1'b0;
    enable_expected = 1'b0;
    flush_models();
    read_hold = 1'b0;
    wait_cycles(3);
    #(1.0);
    rst_n = 1'b1;

    // Both formatters offer three words from the first cycle after rst_n rises
    stray_words = '{3, 3};
    first_ready = '{0, 0};
    words_taken = '{0, 0};
    for (int rise = 1; rise <= 8; rise++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < 2; k++) begin
        if (first_ready[k] == 0 && rx_ready_seen[k]) first_ready[k] = rise;
        if (first_ready[k] > 0 && rise == first_ready[k] + 3) words_taken[k] = 3 - stray_words[k];
      end
    end
    $display("core reset with formatter 0 stalled: rx_ready back at clk edges %0d and %0d", first_ready[0], first_ready[1]);
    for (int k = 0; k < 2; k++) begin
      if (first_ready[k] < 3 || first_ready[k] > 4) begin
        report_error($sformatf("formatter %0d: rx_ready rose at clk edge %0d after rst_n, expected edge 3 or 4", k, first_ready[k]));
      end
      if (words_taken[k] != 3) begin
        report_error($sformatf("formatter %0d: %0d of 3 words taken in the first three cycles of rx_ready", k, words_taken[k]));
      end
    end
    wait_cycles(8);
    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);

    // A formatter goes on with its sector after the reset: the words are dropped and the channel stays idle
    set_gaps(0, 0, 0, 0, 0, 0);
    for (int k = 1; k >= 0; k--) begin
      logic        ran;
      logic [31:0] status;
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      enable_expected = 1'b0;
      flush_models();
      wait_cycles(4);
      #(1.0);
      rst_n = 1'b1;
      stray_words[k] = 5;
      for (int waited = 0; waited < 200 && stray_words[k] > 0; waited++) @(posedge clk);
      if (stray_words[k] != 0) report_error($sformatf("formatter %0d words not taken after the core reset", k));
      wait_cycles(8);
      apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
      apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
      start_selftest(ran, status);
      if (status[3:1] != 3'b011) report_error($sformatf("self-test start after words dropped on channel %0d: MBIST_STATUS %h", k, status));
      apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
    end

    // Traffic after a last reset
    @(posedge clk);
    #(1.0);
    rst_n = 1'b0;
    wait_cycles(4);
    #(1.0);
    rst_n = 1'b1;
    wait_cycles(8);
    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
    apb_write(REG_RESET_STATUS, 32'd1);
    program_band(0);
    enable_expected = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    void'(queue_command(1'b0, 6'd4, 48'd16, 1));
    void'(queue_command(1'b0, 6'd5, 48'd0, 1));
    wait_idle(20000);
    check_quiet();

    // Core reset of one clk period just after both channels took a word, so that
    // each inbound stage holds a word when it asserts. The word must reach neither
    // the FIFO nor the buffer: the levels read 0 and the same sectors read back whole.
    set_gaps(0, 0, 0, 0, 0, 0);
    void'(queue_command(1'b0, 6'd6, 48'd2, 2));
    void'(queue_command(1'b0, 6'd7, 48'd18, 2));
    staged = 1'b0;
    for (int waited = 0; waited < 4000 && !staged; waited++) begin
      @(negedge clk);
      staged = ch0_rx_valid && ch0_rx_ready && ch1_rx_valid && ch1_rx_ready && exec_word[0] > 0 && exec_word[1] > 0;
    end
    if (!staged) report_error("no cycle in which both channels took a word mid-sector");
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    enable_expected = 1'b0;
    flush_models();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    check_quiet();

    apb_write(REG_RESET_STATUS, 32'd1);
    program_band(0);
    enable_expected = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    void'(queue_command(1'b0, 6'd8, 48'd2, 2));
    void'(queue_command(1'b0, 6'd9, 48'd18, 2));
    wait_idle(20000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 7: APB and core resets at every phase of the bridge handshake
  // ------------------------------------------------------------------

  task automatic measure_access(output real duration);
    real         start;
    logic [31:0] value;
    start = $realtime;
    apb_read(REG_ID, value);
    duration = $realtime - start;
  endtask

  task automatic test_apb_reset();
    real         duration;
    real         offset;
    logic [31:0] value;
    logic        slave_error;
    logic        aborted;
    logic        write;
    int          trials;
    int          id;
    int          moved;
    firmware_start(0);

    // Undefined addresses and read-only registers
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h01C : (i == 1) ? 12'h020 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h104 : 12'hFFC;
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, 32'd0, 32'hFFFF_FFFF);
    end
    apb_access(1'b1, REG_ID, 32'h1234_5678, value, slave_error);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, value, slave_error);
    apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
    apb_access(1'b1, REG_CHAN_STATUS, 32'hFFFF_FFFF, value, slave_error);
    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
    apb_write(REG_MBIST_CTRL, 32'd0);
    apb_expect(REG_MBIST_STATUS, 32'd0, 32'h0000_FF0F);
    apb_write(REG_BAND, 32'd7);
    apb_expect(REG_BAND, 32'd7, 32'hF);
    apb_expect(REG_CTRL, 32'd1, 32'd1);
    measure_access(duration);
    $display("FIGURE apb_access_ns %0.1f", duration);
    apb_write(REG_BAND, 32'd5);

    // APB reset: the interrupted write lands whole or not at all
    trials = 0;
    for (offset = 1.0; offset < duration + 60.0; offset += 4.3) begin
      write = (trials % 2) == 0;
      fork
        sweep_access(write, write ? REG_BAND : REG_ID, 32'd10, 1'b1);
      join_none
      @(posedge apb_pclk);
      #(offset);
      apb_presetn = 1'b0;
      wait (sweep_done);
      repeat (3) @(posedge apb_pclk);
      apb_transfer(1'b0, REG_BAND, 32'd0, 1'b1, value, slave_error, aborted);
      if (aborted || slave_error) report_error($sformatf("first access after APB reset failed (offset %0.1f ns)", offset));
      if (value != 32'd5 && !(write && value == 32'd10)) begin
        report_error($sformatf("BAND reads %h after APB reset at %0.1f ns into a %s", value, offset, write ? "write" : "read"));
      end
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      apb_write(REG_RESET_STATUS, 32'd1);
      apb_expect(REG_RESET_STATUS, 32'd0, 32'd1);
      apb_write(REG_BAND, 32'd5);
      apb_expect(REG_BAND, 32'd5, 32'hF);
      trials++;
    end
    $display("apb reset trials %0d", trials);

    // Core reset: the interrupted access waits and runs once
    trials = 0;
    for (offset = 1.0; offset < duration + 60.0; offset += 4.3) begin
      write = (trials % 3) == 0;
      if ((trials % 3) != 2) begin
        fork
          sweep_access(write, write ? REG_BAND : REG_ID, 32'd10, 1'b0);
        join_none
        @(posedge apb_pclk);
      end else begin
        sweep_done = 1'b1;
        @(posedge apb_pclk);
      end
      #(offset);
      rst_n = 1'b0;
      enable_expected = 1'b0;
      repeat (4) @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      if (sweep_done) begin
        @(posedge apb_pclk);
        apb_transfer(1'b0, REG_BAND, 32'd0, 1'b0, value, slave_error, aborted);
        if (aborted || slave_error) report_error($sformatf("first access after core reset failed (offset %0.1f ns)", offset));
      end
      wait (sweep_done);
      if (!write && (trials % 3) != 2 && sweep_data != ID_VALUE) begin
        report_error($sformatf("ID read across a core reset at %0.1f ns returned %h", offset, sweep_data));
      end
      apb_read(REG_BAND, value);
      if (value != 32'd0 && !(write && value == 32'd10)) begin
        report_error($sformatf("BAND reads %h after core reset at %0.1f ns", value, offset));
      end
      apb_expect(REG_RESET_STATUS, 32'd1, 32'd1);
      apb_write(REG_RESET_STATUS, 32'd1);
      apb_expect(REG_RESET_STATUS, 32'd0, 32'd1);
      apb_expect(REG_CTRL, 32'd0, 32'd1);
      apb_write(REG_BAND, 32'd5);
      trials++;
    end
    $display("core reset trials %0d", trials);

    // Traffic after the sweeps
    program_band(0);
    enable_expected = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    void'(queue_command(1'b0, 6'd1, 48'd14, 3));
    void'(queue_command(1'b1, 6'd2, 48'd40, 1));
    wait_idle(20000);
    check_quiet();

    // APB reset alone in mid-traffic
    set_gaps(5, 10, 10, 10, 10, 10);
    program_band(1);
    void'(queue_command(1'b0, 6'd3, 48'd0, 4));
    void'(queue_command(1'b1, 6'd4, 48'd64, 3));
    void'(queue_command(1'b0, 6'd5, 48'd40, 2));
    wait_cycles(1500);
    if (outstanding == 0 || exec_state[0] == EXEC_IDLE || exec_state[1] == EXEC_IDLE) report_error("no traffic in flight at the APB reset");
    @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b0;
    id = -1;
    moved = 0;
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      if (waited == 100) id = queue_command(1'b0, 6'd6, 48'd16, 1);
      if ((ch0_rx_valid && ch0_rx_ready) || (ch1_rx_valid && ch1_rx_ready) || (ch0_tx_valid && ch0_tx_ready)
          || (ch1_tx_valid && ch1_tx_ready) || (host_rd_valid && host_rd_ready) || (host_wr_valid && host_wr_ready)) begin
        moved++;
      end
    end
    $display("APB reset in traffic: data moved in %0d of 400 cycles", moved);
    if (!command_accepted[id]) report_error("command not accepted during the APB reset");
    if (moved < 100) report_error($sformatf("data moved in only %0d of 400 cycles of the APB reset", moved));

    // Access in the first cycle after the APB reset ends
    @(posedge apb_pclk);
    apb_transfer(1'b0, REG_CTRL, 32'd0, 1'b1, value, slave_error, aborted);
    if (aborted || slave_error || value != 32'd1) report_error($sformatf("CTRL reads %h after an APB reset in traffic", value));
    apb_expect(REG_RESET_STATUS, 32'd1, 32'd1);
    apb_write(REG_RESET_STATUS, 32'd1);
    wait_idle(40000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 8: self-test refused in traffic, passing on idle banks
  // ------------------------------------------------------------------

  task automatic test_selftest();
    logic        ran;
    logic [31:0] status;
    int          id;
    firmware_start(0);
    set_gaps(0, 0, 0, 0, 0, 0);
    selftest_watch = 1'b1;

    // Started with traffic in flight
    void'(queue_command(1'b0, 6'd1, 48'd0, 3));
    void'(queue_command(1'b1, 6'd2, 48'd16, 2));
    void'(queue_command(1'b0, 6'd3, 48'd32, 1));
    wait_cycles(600);
    if (outstanding == 0 || exec_state[0] == EXEC_IDLE || exec_state[1] == EXEC_IDLE) report_error("no traffic in flight at the self-test start");
    stall_check = 1'b1;
    start_selftest(ran, status);
    stall_check = 1'b0;
    if (ran) report_error("self-test ran with traffic in flight");
    if (!status[3]) report_error($sformatf("self-test start with traffic not refused: MBIST_STATUS %h", status));
    wait_idle(20000);
    check_quiet();

    // Started on idle banks, with commands offered while it runs
    id = queue_command(1'b0, 6'd4, 48'd5, 2, -1, cycle + 60);
    void'(queue_command(1'b1, 6'd5, 48'd17, 1));
    start_selftest(ran, status);
    if (!ran) report_error("self-test did not run on idle banks");
    if (!running_seen) report_error("MBIST_STATUS never showed the self-test running");
    if (status[3:1] != 3'b011 || status[15:8] != 8'd0) report_error($sformatf("self-test on idle banks: MBIST_STATUS %h", status));
    $display("FIGURE selftest_cycles %0d", selftest_active);
    if (selftest_active < SELFTEST_CYCLES) report_error($sformatf("self-test held the lanes for only %0d cycles", selftest_active));
    wait_idle(20000);
    if (command_accept_cycle[id] < selftest_last) report_error("command accepted while the self-test ran");
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 9: self-test finds a planted stuck bit
  // ------------------------------------------------------------------

  task automatic test_selftest_stuck();
    logic        ran;
    logic [31:0] status;
    int          bank;
    if (!$value$plusargs("stuck_bank=%d", bank)) begin
      report_error("run needs +stuck_bank");
      bank = 0;
    end
    firmware_start(0);
    selftest_watch = 1'b1;
    start_selftest(ran, status);
    if (!ran) report_error("self-test did not run");
    if (status[3:1] != 3'b001) report_error($sformatf("self-test with a stuck bit: MBIST_STATUS %h", status));
    if (status[15:8] != 8'(1 << bank)) report_error($sformatf("self-test flagged banks %b, expected bank %0d", status[15:8], bank));
    void'(queue_command(1'b1, 6'd1, 48'd32, 1));
    wait_idle(20000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 10: sequencer errors on read and write parts
  // ------------------------------------------------------------------

  task automatic test_seq_error();
    int id;
    firmware_start(0);
    set_gaps(0, 0, 0, 0, 0, 0);
    id = queue_command(1'b0, 6'd1, 48'd0, 4);
    inject_read_stop(id, 0, 4, 1);
    void'(queue_command(1'b0, 6'd2, 48'd16, 2));
    void'(queue_command(1'b0, 6'd3, 48'd4, 2));
    id = queue_command(1'b1, 6'd4, 48'd20, 3);
    inject_write_stop(id, 0, SECTOR_WORDS + 1 + 300);
    void'(queue_command(1'b1, 6'd5, 48'd23, 2));
    void'(queue_command(1'b0, 6'd6, 48'd24, 1));
    wait_idle(40000);
    check_quiet();

    set_gaps(5, 10, 10, 10, 10, 10);
    id = queue_command(1'b1, 6'd7, 48'd14, 4);
    inject_write_stop(id, 0, 500);
    id = queue_command(1'b0, 6'd8, 48'd6, 2);
    inject_read_stop(id, 0, 2, 0);
    id = queue_command(1'b1, 6'd9, 48'd40, 1);
    inject_write_stop(id, 0, 0);
    void'(queue_command(1'b0, 6'd10, 48'd8, 1));
    void'(queue_command(1'b1, 6'd11, 48'd9, 1));
    void'(queue_command(1'b0, 6'd12, 48'd25, 1));
    wait_idle(40000);
    check_quiet();

    // Read part statuses arriving long after the host has read the data
    set_gaps(0, 0, 0, 0, 0, 0);
    id = queue_command(1'b0, 6'd13, 48'd26, 1);
    inject_part_error(id, 0);
    delay_status(id, 0, 3000);
    void'(queue_command(1'b0, 6'd14, 48'd27, 1));
    id = queue_command(1'b0, 6'd15, 48'd10, 2);
    delay_status(id, 0, 2500);
    void'(queue_command(1'b1, 6'd16, 48'd12, 1));
    wait_idle(40000);
    check_quiet();

    // More failed parts on each channel than its error queue holds. Reads fail after their
    // first sector and writes in their second, and each status decides where the channel
    // pads or skips.
    for (int i = 0; i < 20; i++) begin
      logic [47:0] lba;
      lba = 48'(16 * (i % 2) + 2 * ((i / 2) % 8));
      if ((i / 2) % 3 == 1) begin
        id = queue_command(1'b1, 6'(20 + i), lba, 2);
        inject_write_stop(id, 0, SECTOR_WORDS + 1 + 300);
      end else begin
        id = queue_command(1'b0, 6'(20 + i), lba, 2);
        inject_read_stop(id, 0, 2, 1);
      end
    end
    wait_idle(60000);
    check_quiet();

    // Parts that fail before moving any data, dispatched faster than the channel retires
    // them, so that a status can come back soon after its part is offered
    for (int i = 0; i < 20; i++) begin
      logic [47:0] lba;
      lba = 48'(16 * (i % 2) + i / 2);
      if ((i / 2) % 3 == 1) begin
        id = queue_command(1'b1, 6'(40 + i), lba, 1);
        inject_write_stop(id, 0, 0);
      end else begin
        id = queue_command(1'b0, 6'(40 + i), lba, 1);
        inject_read_stop(id, 0, 1, 0);
      end
    end
    wait_idle(60000);
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 11: read and write parts sharing one ring, self-test at a command
  // ------------------------------------------------------------------

  // Host lane turns from writer to reader with its region full. The formatter holds back
  // the CRC word of a one-sector write, so the channel has read all of that part but cannot
  // leave it while the host fills the region with a two-sector write. Holding tx_ready low
  // from the start would not do, because the outbound FIFO takes the first words. Compared
  // modulo 4096, the channel would look exactly 2048 words ahead of the host lane.
  task automatic ring_turn_host(int actuator);
    logic [47:0] base;
    int          first_id;
    int          fill_id;
    int          read_id;
    int          waited;
    base = 48'(64 + 16 * actuator);
    first_id = queue_command(1'b1, 6'd30, base, 1);
    fill_id = queue_command(1'b1, 6'd31, base + 48'd1, 2);
    tx_hold_id[actuator] = first_id;
    tx_hold_words[actuator] = SECTOR_WORDS;
    tx_hold_on[actuator] = 1'b1;

    // Both writes sent, formatter waiting for the first CRC word
    waited = 0;
    while (!(command_accepted[fill_id] && write_queue.size() == 0 && exec_state[actuator] == EXEC_WRITE
             && exec_part[actuator].command == first_id && exec_total[actuator] == SECTOR_WORDS)) begin
      @(posedge clk);
      waited++;
      if (waited > 8000) begin
        report_error($sformatf("actuator %0d: write data did not fill the ring", actuator));
        break;
      end
    end
    wait_cycles(16);

    // Read queued with the region full
    read_id = queue_command(1'b0, 6'd32, base + 48'd3, 2);
    waited = 0;
    while (!(command_accepted[read_id] && expected_parts[actuator].size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("actuator %0d: read part not dispatched behind a full ring", actuator));
        break;
      end
    end
    wait_cycles(300);
    if (sector_beat.exists(sector_key(read_id, 0))) begin
      report_error($sformatf("actuator %0d: read beats before the formatter sent any read data", actuator));
    end
    tx_hold_on[actuator] = 1'b0;
    wait_idle(30000);
  endtask

  // Channel turns from reader to writer with its region full. The host leaves the last
  // beats of a one-sector read untaken, so the host lane has read all of that part and has
  // no read credit left while the formatter fills the region with a two-sector read.
  // Compared modulo 4096, the host lane would look exactly 2048 words ahead of the channel.
  // The region fills only when the untaken beats match what the host port holds, so the
  // caller sweeps them. Words that find no room wait in the inbound FIFO.
  task automatic ring_turn_channel(int actuator, int left, output logic full);
    logic [47:0] base;
    logic [31:0] value;
    int          first_id;
    int          write_id;
    int          stalled;
    int          waited;
    int          level;
    logic        reached;
    base = 48'(64 + 16 * actuator);
    first_id = queue_command(1'b0, 6'd33, base + 48'd5, 1);
    read_limit_key = sector_key(first_id, 0);
    read_limit_beats = SECTOR_BEATS - left;
    read_limit_on = 1'b1;
    void'(queue_command(1'b0, 6'd34, base + 48'd6, 2));
    write_id = queue_command(1'b1, 6'd35, base + 48'd8, 1);
    stalled = stall_cycles[actuator];

    // Formatter reaches the write, or stalls in the second read
    reached = 1'b0;
    waited = 0;
    while (!reached && stall_cycles[actuator] - stalled <= 500) begin
      @(posedge clk);
      reached = exec_state[actuator] == EXEC_WRITE && exec_part[actuator].command == write_id;
      waited++;
      if (waited > 10000) begin
        report_error($sformatf("actuator %0d: second read neither finished nor stalled", actuator));
        break;
      end
    end

    level = -1;
    if (reached) begin
      wait_cycles(300);
      apb_read(REG_CHAN_STATUS, value);
      level = int'(actuator == 0 ? value[4:0] : value[12:8]);
      if (exec_total[actuator] != 0) begin
        report_error($sformatf("actuator %0d: %0d write words on tx before the host sent any", actuator, exec_total[actuator]));
      end
    end
    full = reached && level == 0;
    $display("actuator %0d: %0d beats untaken, %s", actuator, left,
             full ? "region full" : reached ? $sformatf("%0d words waiting in the inbound FIFO", level) : "formatter stalled");
    read_limit_on = 1'b0;
    wait_idle(30000);
  endtask

  task automatic test_ring();
    logic        ran;
    logic [31:0] status;
    int          id;
    int          ran_count;
    int          boundary;
    longint      start;
    watchdog_ns = 4.0e6;
    firmware_start(0);

    // A slow host backs the ring up into the formatter
    set_gaps(0, 0, 85, 0, 0, 0);
    stall_allowed = 1'b1;
    load_active = 1'b1;
    fork
      poll_levels();
    join_none
    void'(queue_command(1'b0, 6'd6, 48'd96, 4));
    wait_idle(30000);
    load_active = 1'b0;
    $display("formatter 0: %0d stall cycles, CHAN_STATUS stall seen %0d times, peak level %0d",
             stall_cycles[0], stall_seen[0], level_peak[0]);
    if (stall_cycles[0] < 500) report_error("slow host did not stall formatter 0");
    if (stall_seen[0] == 0) report_error("CHAN_STATUS never showed the stall of channel 0");
    if (level_peak[0] != 16) report_error($sformatf("channel 0 peak level %0d with the formatter stalled", level_peak[0]));
    if (stall_seen[1] != 0) report_error("CHAN_STATUS showed a stall on idle channel 1");
    stall_allowed = 1'b0;
    check_quiet();

    // Read, write, read, write, read on one actuator with the host behind
    set_gaps(0, 0, 60, 0, 0, 0);
    void'(queue_command(1'b0, 6'd1, 48'd0, 3));
    void'(queue_command(1'b1, 6'd2, 48'd32, 3));
    void'(queue_command(1'b0, 6'd3, 48'd35, 2));
    void'(queue_command(1'b1, 6'd4, 48'd64, 2));
    void'(queue_command(1'b0, 6'd5, 48'd66, 2));
    wait_idle(60000);
    check_quiet();

    // Each side turns with its region full, on both actuators. The untaken beats are swept
    // down from above the host port's buffering to the first count that lets the region fill.
    set_gaps(0, 0, 0, 0, 0, 0);
    for (int actuator = 0; actuator < 2; actuator++) begin
      int   full_at;
      int   short_trials;
      logic full;
      ring_turn_host(actuator);
      full_at = -1;
      short_trials = 0;
      for (int left = 8; left >= 4 && full_at < 0; left--) begin
        ring_turn_channel(actuator, left, full);
        if (full) full_at = left;
        else short_trials++;
      end
      if (full_at < 0 || short_trials == 0) report_error($sformatf("actuator %0d: sweep did not reach a full region from above", actuator));
    end
    check_quiet();

    // A read part's last beat taken in the cycle a write part of the same actuator ends in the
    // buffer. The host holds the read's last beats while it sends the write, then takes them at
    // a swept offset from the write's last beat.
    set_gaps(0, 0, 0, 0, 0, 0);
    for (int trial = 0; trial < 30; trial++) begin
      int     actuator;
      int     read_id;
      int     write_id;
      int     held;
      longint key;
      actuator = trial % 2;
      read_id = queue_command(1'b0, 6'd20, 48'(16 * actuator + 7), 1);
      write_id = queue_command(1'b1, 6'd21, 48'(16 * actuator + 8), 1);
      key = sector_key(read_id, 0);
      for (int waited = 0; waited < 5000; waited++) begin
        @(posedge clk);
        if (sector_beat.exists(key) && sector_beat[key] >= SECTOR_BEATS - 3) break;
      end
      read_hold = 1'b1;
      for (held = 0; held < 3000 && (command_accepted[write_id] == 1'b0 || write_queue.size() > 0); held++) @(posedge clk);
      if (held >= 3000) report_error($sformatf("write data not taken while read beats were held (trial %0d)", trial));
      wait_cycles(trial / 2);
      read_hold = 1'b0;
      wait_idle(20000);
    end
    check_quiet();

    // Parts queue up behind a write part whose formatter takes none of its words, until the
    // offers stop. The host fills the region with that part and the first sector of the next.
    // Part sizes repeat every three parts, so no part has the shape of the part four behind it.
    for (int actuator = 0; actuator < 2; actuator++) begin
      logic [47:0] lba;
      int          held_id;
      int          first;
      int          taken;
      int          stable;
      lba = 48'(16 * actuator);
      held_id = queue_command(1'b1, 6'd40, lba, 1);
      lba = lba + 48'd1;
      for (int i = 1; i < 8; i++) begin
        void'(queue_command(1'b1, 6'(40 + i), lba, 1 + i % 3));
        lba = lba + 48'(1 + i % 3);
      end
      tx_hold_id[actuator] = held_id;
      tx_hold_words[actuator] = 0;
      tx_hold_on[actuator] = 1'b1;
      first = parts_taken[actuator];
      taken = first;
      stable = 0;
      for (int waited = 0; waited < 8000 && stable < 1500; waited++) begin
        @(posedge clk);
        stable = (parts_taken[actuator] == taken) ? stable + 1 : 0;
        taken = parts_taken[actuator];
      end
      $display("actuator %0d: the sequencer took %0d parts with the first held", actuator, taken - first);
      if (taken - first != 5) begin
        report_error($sformatf("actuator %0d: the sequencer took %0d parts with the first held, expected 5", actuator, taken - first));
      end
      tx_hold_on[actuator] = 1'b0;
      wait_idle(40000);
    end
    check_quiet();

    // Self-test start swept across the cycle a command is accepted
    set_gaps(0, 0, 0, 0, 0, 0);
    selftest_watch = 1'b1;
    ran_count = 0;
    boundary = -1;
    for (int offset = 0; offset < 48 && ran_count < 2; offset++) begin
      cpl_hold = 1'b1;
      @(posedge apb_pclk);
      start = cycle;
      id = queue_command(1'b0, 6'(10 + offset), 48'd0, 0, -1, start + longint'(offset));
      start_selftest(ran, status);
      $display("self-test start with a command offered %0d cycles on: %s, command accepted %0d cycles on", offset,
               ran ? "ran" : "refused", command_accept_cycle[id] - start);
      if (ran) begin
        ran_count++;
        if (status[3:1] != 3'b011) report_error($sformatf("self-test at offset %0d: MBIST_STATUS %h", offset, status));
      end else begin
        boundary = offset;
        if (!status[3]) report_error($sformatf("self-test at offset %0d neither ran nor was refused", offset));
      end
      cpl_hold = 1'b0;
      wait_idle(20000);
    end
    $display("FIGURE selftest_boundary_offset %0d", boundary);
    if (ran_count == 0) report_error("the self-test never ran in the sweep");

    // The same boundary with a one-sector read
    for (int offset = boundary - 1; offset <= boundary + 1; offset++) begin
      @(posedge apb_pclk);
      start = cycle;
      void'(queue_command(1'b0, 6'd60, 48'd1, 1, -1, start + longint'(offset < 0 ? 0 : offset)));
      start_selftest(ran, status);
      wait_idle(20000);
    end
    check_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run 12: random mix with back-pressure everywhere
  // ------------------------------------------------------------------

  task automatic test_mixed();
    int          seed;
    int          id;
    int          band;
    int          count;
    logic        write;
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    firmware_start(0);
    set_gaps(15, 20, 30, 20, 30, 30);
    status_delay_limit = 12;
    for (int phase = 0; phase < 3; phase++) begin
      band = random_below(3);
      program_band(band);
      for (int i = 0; i < 8; i++) begin
        write = chance(40);
        count = chance(5) ? 0 : 1 + random_below(3);
        id = queue_command(write, 6'(next_id % 64), 48'(random_below(4 * (16 << band))), count);
        if (!write && count > 0 && chance(15)) inject_crc(id, random_below(count), 1 + random_below(2));
      end
      while (!traffic_done()) begin
        apb_read(REG_STATUS, value);
        if (int'(value[5:0]) > TRACK_MAX) report_error($sformatf("STATUS tracker count %0d", value[5:0]));
        wait_cycles(200);
      end
      check_quiet();
    end
  endtask

  // ------------------------------------------------------------------
  // Run 6, continued: the rest of a sector cut by a core reset, stray words
  // ------------------------------------------------------------------

  // Formatter k goes on with the sector it was sending: its next word alone, or
  // every word left up to and including the CRC word
  function automatic void queue_cut_words(int k, logic whole);
    logic [47:0] lba;
    logic [31:0] value;
    logic [31:0] crc;
    lba = exec_part[k].lba + 48'(exec_sector[k]);
    crc = 32'hFFFF_FFFF;
    cut_words[k].delete();
    for (int word = 0; word < SECTOR_WORDS; word++) begin
      value = data_word(1'(k), 1'b0, lba, word);
      crc = crc_step(crc, value);
      if (word >= exec_word[k] && (whole || word == exec_word[k])) cut_words[k].push_back({1'b0, value});
    end
    if (whole || cut_words[k].size() == 0) cut_words[k].push_back({1'b1, ~crc});
    stray_words[k] = cut_words[k].size();
  endfunction

  // Variant a sends one word after the reset, b the rest of the sector, and c
  // sends stray words after a completed read with no reset
  task automatic cut_sector_case(byte variant, int k);
    logic        ran;
    logic [31:0] status;
    logic [47:0] base;
    int          id;
    int          total;
    int          first_ready;
    int          waited;
    base = 48'(k) << 10;
    $display("cut sector: variant %c on channel %0d at %0d ns", variant, k, int'($realtime));

    // Read of two sectors, cut in sector 0 or left to complete
    id = queue_command(1'b0, 6'd1, base + 48'd3, 2);
    if (variant == "c") begin
      wait_idle(20000);
      check_quiet();
      total = 3;
      stray_words[k] = total;
    end else begin
      waited = 0;
      while (waited < 8000 && !(exec_state[k] == EXEC_READ && exec_sector[k] == 0 && exec_word[k] >= 300)) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 8000) report_error($sformatf("formatter %0d never reached word 300 of the read", k));
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      enable_expected = 1'b0;
      flush_models();
      wait_cycles(2);
      #(1.0);
      rst_n = 1'b1;
      queue_cut_words(k, variant == "b");
      total = stray_words[k];
    end

    // Offered from the first cycle after rst_n rises, taken from the first cycle of rx_ready
    first_ready = -1;
    for (waited = 0; waited < 20 && first_ready < 0; waited++) begin
      @(negedge clk);
      if (rx_ready_seen[k]) first_ready = waited;
    end
    if (first_ready < 0) report_error($sformatf("formatter %0d: rx_ready stayed low", k));
    for (waited = 0; waited < total + 40 && stray_words[k] > 0; waited++) @(negedge clk);
    if (stray_words[k] != 0 || (variant != "c" && waited != total)) begin
      report_error($sformatf("formatter %0d: %0d of %0d words taken in %0d cycles from the first cycle of rx_ready",
                             k, total - stray_words[k], total, waited));
    end

    // Withdrawn if the channel stopped taking them, so that the next read starts clean
    stray_words[k] = 0;
    cut_words[k].delete();
    rx_holding[k] = 1'b0;

    wait_cycles(300);
    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
    apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
    selftest_watch = 1'b1;
    start_selftest(ran, status);
    selftest_watch = 1'b0;
    if (!ran || status[3:1] != 3'b011 || status[15:8] != 8'd0) begin
      report_error($sformatf("self-test start after %0d words with no read part on channel %0d: MBIST_STATUS %h", total, k, status));
    end

    // Firmware restart after the core reset
    if (variant != "c") begin
      apb_write(REG_RESET_STATUS, 32'd1);
      program_band(6);
      enable_expected = 1'b1;
      apb_write(REG_CTRL, 32'd1);
    end

    // Next read on the same channel, every beat checked
    id = queue_command(1'b0, 6'd2, base + 48'd100, 2);
    wait_idle(20000);
    if (!command_complete[id] || command_sectors_read[id] != 2) report_error($sformatf("read at LBA %0d did not complete whole", base + 48'd100));
    check_quiet();
  endtask

  task automatic test_cut_sector();
    string variants;
    variants = "abc";
    void'($value$plusargs("variant=%s", variants));
    firmware_start(6);
    set_gaps(0, 0, 0, 0, 0, 0);
    foreach (variants[i]) begin
      for (int k = 0; k < 2; k++) cut_sector_case(variants[i], k);
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    power_on_reset();
    case (test_name)
      "workload":       test_workload();
      "bands":          test_bands();
      "crc":            test_crc();
      "tracker":        test_tracker();
      "same_end":       test_same_end();
      "core_reset": begin
        test_core_reset();
        test_cut_sector();
      end
      "apb_reset":      test_apb_reset();
      "selftest":       test_selftest();
      "selftest_stuck": test_selftest_stuck();
      "seq_error":      test_seq_error();
      "ring":           test_ring();
      "mixed":          test_mixed();
      "cut_sector":     test_cut_sector();
      default:          report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

`ifdef DPM_PARTITION_CHECKS

  // ------------------------------------------------------------------
  // Partition outputs at core reset
  // ------------------------------------------------------------------

  // The partition flops clear as soon as the synchronized core reset falls,
  // so their outputs are judged before the next clock edge can load them.
  always @(negedge dut.core_rst_n) begin
    #(clk_period_ns * 0.1);
    if (dut.u_chan0.stall !== 1'b0 || dut.u_chan1.stall !== 1'b0) report_error("channel stall not cleared by the core reset");
    if (dut.u_chan0.idle !== 1'b1 || dut.u_chan1.idle !== 1'b1) report_error("channel idle not set by the core reset");
    if (dut.u_chan0.lane_req_valid !== 1'b0 || dut.u_chan1.lane_req_valid !== 1'b0) report_error("lane request not cleared by the core reset");
  end

`endif

endmodule
