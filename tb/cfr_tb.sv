// Self-checking top-level testbench of belluno_cfr
`timescale 1ns/1ps

module tb;

    localparam int CASE_TAPS = 31;
    localparam int MAX_ENTRIES = 4096;
    localparam int HUNT_STARTS = 6;
    localparam int HUNT_DEPTH = 32;
    localparam longint NEVER = 64'h7fff_ffff_ffff;

    // entry kinds written by model/gen_cases.py
    localparam logic [7:0] KIND_DROPPED = 8'h00;
    localparam logic [7:0] KIND_EXACT = 8'h01;
    localparam logic [7:0] KIND_WINDOWED = 8'h03;
    localparam logic [7:0] KIND_EITHER = 8'h07;
    localparam logic [7:0] KIND_HUNT_INPUT = 8'h10;
    localparam logic [7:0] KIND_HUNT_EXPECTED = 8'h20;
    localparam logic [7:0] KIND_SET_A = 8'h80;
    localparam logic [7:0] KIND_SET_B = 8'h81;
    localparam logic [7:0] KIND_END = 8'hff;

    // register map
    localparam logic [12:0] ADDR_ID = 13'h000;
    localparam logic [12:0] ADDR_THRESH1 = 13'h004;
    localparam logic [12:0] ADDR_THRESH2 = 13'h008;
    localparam logic [12:0] ADDR_PROFILE = 13'h00c;
    localparam logic [12:0] ADDR_COMMIT = 13'h010;
    localparam logic [12:0] ADDR_STATUS = 13'h014;
    localparam logic [12:0] ADDR_ACTIVE_THRESH1 = 13'h018;
    localparam logic [12:0] ADDR_ACTIVE_THRESH2 = 13'h01c;
    localparam logic [12:0] ADDR_ACTIVE_PROFILE = 13'h020;
    localparam logic [12:0] ADDR_CONFIG = 13'h024;
    localparam logic [31:0] ID_VALUE = 32'h4346_5231;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    // clocks
    localparam longint HCLK_START_PS = 1337;
    localparam longint HCLK_HALF_PS = 2000;

    real period_ns = 0.889;
    longint clk_low_ps = 445;
    longint clk_high_ps = 444;
    logic clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        real high_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_high_ps = longint'($rtoi(high_ns * 1000.0 + 0.5));
        clk_low_ps = longint'($rtoi((period_ns - high_ns) * 1000.0 + 0.5));
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    initial begin
        #(HCLK_START_PS / 1000.0);
        forever #(HCLK_HALF_PS / 1000.0) hclk = ~hclk;
    end

    // Edge times in ps. clk rise n is the edge at which cycle becomes n, and
    // hclk rise 0 is the first rising edge of hclk.
    function automatic longint clk_rise_ps(input longint number);
        return number * (clk_low_ps + clk_high_ps) - clk_high_ps;
    endfunction

    function automatic longint hclk_rise_ps(input longint number);
        return HCLK_START_PS + HCLK_HALF_PS * (2 * number + 1);
    endfunction

    longint hclk_rises = 0;

    always @(posedge hclk)
        hclk_rises++;

    // design
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic s_axis_tvalid = 1'b0;
    logic [31:0] m_axis_tdata;
    logic m_axis_tvalid;
    logic [255:0] obs_in_data = '0;
    logic obs_in_valid = 1'b0;
    logic [255:0] obs_out_data;
    logic obs_out_valid;
    logic test_mode = 1'b0;
    logic hsel = 1'b0;
    logic [12:0] haddr = '0;
    logic [1:0] htrans = HTRANS_IDLE;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic hready;
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;
    logic [7:0] scan_out;

    belluno_cfr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .obs_in_data   (obs_in_data),
        .obs_in_valid  (obs_in_valid),
        .obs_out_data  (obs_out_data),
        .obs_out_valid (obs_out_valid),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // cycle count
    longint cycle = 0;

    // error reporting
    int errors = 0;
    string test_name = "workload";

    task automatic fail(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t, cycle %0d: %s", $realtime, cycle, message);
    endtask

    // settings of the loaded segment
    logic [31:0] set_a_thresh = '0;
    logic [31:0] set_a_profile = '0;
    logic [31:0] set_b_thresh = '0;
    logic [31:0] set_b_profile = '0;

    // segment playback
    logic [127:0] entries [0:MAX_ENTRIES-1];
    int entry_count = 0;
    int play_index = 0;
    bit play_active = 1'b0;
    longint play_base = 0;
    longint accepted_first = -1;
    longint accepted_last = -1;
    int accepted_count = 0;
    int latency = 66 + 8 * CASE_TAPS;
    int taps = CASE_TAPS;

    typedef struct packed {
        longint in_cycle;
        longint out_cycle;
        logic [7:0] kind;
        logic [31:0] in_data;
        logic [31:0] expected_a;
        logic [31:0] expected_b;
    } expectation_t;

    expectation_t expected[$];

    // output checking state
    bit check_stream = 1'b0;
    longint window_until = NEVER;
    longint window_from = NEVER;
    bit switched = 1'b0;
    int outputs_seen = 0;
    longint first_output = -1;
    longint last_output = -1;

    // hunt for the first sample accepted after a compute reset
    bit hunting = 1'b0;
    longint hunt_base = 0;
    longint hunt_rise = 0;
    logic [31:0] hunt_table [0:HUNT_STARTS*HUNT_DEPTH-1];
    int hunt_count [0:HUNT_STARTS-1];
    bit hunt_presented [0:255];
    int hunt_last_offset = 0;
    longint hunt_first_accept = -1;
    int release_edges = 4;

    // observation bus checking
    logic [255:0] obs_history_data [0:3];
    logic obs_history_valid [0:3];
    longint obs_check_from = NEVER;
    longint obs_quiet_from = NEVER;
    longint obs_quiet_until = -1;
    int obs_transfers = 0;

    function automatic logic [31:0] entry_word(input int index, input int field);
        return entries[index][32*field +: 32];
    endfunction

    function automatic logic [7:0] entry_kind(input int index);
        return entries[index][127:120];
    endfunction

    function automatic int entry_offset(input int index);
        return int'(entries[index][119:96]);
    endfunction

    task automatic load_segment(input string name);
        string path;
        for (int i = 0; i < MAX_ENTRIES; i++)
            entries[i] = {KIND_END, 120'h0};
        path = {"tests/cases/", name, ".hex"};
        $readmemh(path, entries);
        if (entry_kind(0) != KIND_SET_A || entry_kind(1) != KIND_SET_B) begin
            fail($sformatf("%s does not start with its settings", path));
            $display("BENCH FAIL");
            $error("cannot read %s", path);
            $finish;
        end
        set_a_thresh = entry_word(0, 2);
        set_a_profile = entry_word(0, 1);
        set_b_thresh = entry_word(1, 2);
        set_b_profile = entry_word(1, 1);
        entry_count = 2;
        while (entry_count < MAX_ENTRIES && entry_kind(entry_count) != KIND_END)
            entry_count++;
    endtask

    // Inputs are driven with nonblocking assignments after each rising edge,
    // so the value seen at edge N+1 belongs to cycle N.
    always @(posedge clk) begin
        longint now;
        longint next;
        logic drive_valid;
        logic [31:0] drive_data;

        now = cycle;
        next = cycle + 1;

        if (check_stream)
            check_output(now);
        check_observation(now);

        drive_valid = 1'b0;
        drive_data = $urandom;
        while (play_active && play_index < entry_count
               && play_base + entry_offset(play_index) < next)
            play_index++;
        if (play_active && play_index < entry_count) begin
            logic [7:0] kind;
            kind = entry_kind(play_index);
            if (kind == KIND_HUNT_EXPECTED) begin
                play_active = 1'b0;
            end else if (play_base + entry_offset(play_index) == next) begin
                drive_valid = 1'b1;
                drive_data = entry_word(play_index, 2);
                if (kind[0]) begin
                    expected.push_back('{next, next + latency, kind, drive_data,
                                         entry_word(play_index, 1), entry_word(play_index, 0)});
                    if (accepted_first < 0)
                        accepted_first = next;
                    accepted_last = next;
                    accepted_count++;
                end
                play_index++;
            end
        end
        if (play_active && play_index >= entry_count)
            play_active = 1'b0;
        s_axis_tvalid <= drive_valid;
        s_axis_tdata <= drive_data;

        obs_history_data[next % 4] = {$urandom, $urandom, $urandom, $urandom,
                                      $urandom, $urandom, $urandom, $urandom};
        obs_history_valid[next % 4] = $urandom_range(1, 0) == 1;
        obs_in_data <= obs_history_data[next % 4];
        obs_in_valid <= obs_history_valid[next % 4];

        cycle <= next;
    end

    task automatic check_output(input longint now);
        if (hunting && m_axis_tvalid === 1'b1 && expected.size() == 0)
            found_hunt(now);
        if (hunting && now > hunt_rise + 32 + latency) begin
            fail("no sample accepted within 32 cycles of rst_n rising");
            hunting = 1'b0;
        end

        while (expected.size() > 0 && expected[0].out_cycle < now) begin
            fail($sformatf("missing output of the sample presented in cycle %0d (due in cycle %0d)",
                           expected[0].in_cycle, expected[0].out_cycle));
            void'(expected.pop_front());
        end

        if (m_axis_tvalid === 1'b1) begin
            outputs_seen++;
            if (first_output < 0)
                first_output = now;
            last_output = now;
            if (expected.size() == 0 || expected[0].out_cycle != now) begin
                fail($sformatf("unexpected output %08h", m_axis_tdata));
            end else begin
                compare_output(expected[0], now);
                void'(expected.pop_front());
            end
        end else begin
            if (m_axis_tvalid !== 1'b0)
                fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
            if (m_axis_tdata !== 32'h0)
                fail($sformatf("m_axis_tdata is %08h while m_axis_tvalid is low", m_axis_tdata));
            if (expected.size() > 0 && expected[0].out_cycle == now) begin
                fail($sformatf("missing output of the sample presented in cycle %0d",
                               expected[0].in_cycle));
                void'(expected.pop_front());
            end
        end
    endtask

    task automatic compare_output(input expectation_t entry, input longint now);
        logic [31:0] seen;
        string where;
        seen = m_axis_tdata;
        where = $sformatf("output of input cycle %0d (data %08h)", entry.in_cycle, entry.in_data);
        case (entry.kind)
            KIND_EXACT:
                if (seen !== entry.expected_a)
                    fail($sformatf("%s: expected %08h, seen %08h", where, entry.expected_a, seen));
            KIND_WINDOWED:
                if (now <= window_until && seen !== entry.expected_a)
                    fail($sformatf("%s: old settings give %08h, seen %08h", where, entry.expected_a, seen));
                else if (now >= window_from && seen !== entry.expected_b)
                    fail($sformatf("%s: new settings give %08h, seen %08h", where, entry.expected_b, seen));
            KIND_EITHER:
                if (now <= window_until) begin
                    if (seen !== entry.expected_a)
                        fail($sformatf("%s: old profile gives %08h, seen %08h", where, entry.expected_a, seen));
                end else if (now >= window_from) begin
                    if (seen !== entry.expected_b)
                        fail($sformatf("%s: new profile gives %08h, seen %08h", where, entry.expected_b, seen));
                end else if (seen === entry.expected_b && seen !== entry.expected_a) begin
                    switched = 1'b1;
                end else if (seen === entry.expected_a && seen !== entry.expected_b) begin
                    if (switched)
                        fail($sformatf("%s: back to the old profile after the switch", where));
                end else if (seen !== entry.expected_a) begin
                    fail($sformatf("%s: %08h mixes the profiles (old %08h, new %08h)",
                                   where, seen, entry.expected_a, entry.expected_b));
                end
            default:
                fail($sformatf("%s: bad entry kind %02h", where, entry.kind));
        endcase
    endtask

    task automatic found_hunt(input longint now);
        longint accept;
        int start;
        int offset;
        accept = now - latency;
        offset = int'(accept - hunt_base);
        hunting = 1'b0;
        hunt_first_accept = accept;
        // The internal reset ends at the 4th edge after the rise (the 2nd in
        // test mode), and a set must be taken after that before any valid
        // counts. The request may already wait at the synchronizer, so no
        // larger bound is checked.
        if (accept < hunt_rise + release_edges)
            fail($sformatf("first output in cycle %0d comes from cycle %0d, before the compute side can be ready",
                           now, accept));
        if (accept > hunt_rise + 28 + release_edges)
            fail($sformatf("first sample accepted %0d cycles after rst_n rose", accept - hunt_rise));
        if (offset < 0 || offset > hunt_last_offset || !hunt_presented[offset]) begin
            fail($sformatf("output in cycle %0d matches no input", now));
            return;
        end
        start = offset / 8;
        if (start >= HUNT_STARTS) begin
            fail($sformatf("first sample accepted at offset %0d", offset));
            return;
        end
        for (int m = 0; m < hunt_count[start]; m++) begin
            if (offset + 8 * m > hunt_last_offset || !hunt_presented[offset + 8 * m])
                break;
            expected.push_back('{accept + 8 * m, accept + 8 * m + latency, KIND_EXACT, 32'h0,
                                 hunt_table[start * HUNT_DEPTH + m], 32'h0});
        end
    endtask

    task automatic check_observation(input longint now);
        if (now >= obs_quiet_from && now <= obs_quiet_until && obs_out_valid !== 1'b0)
            fail("obs_out_valid is high during the compute reset");
        if (now < obs_check_from)
            return;
        if (obs_out_valid !== obs_history_valid[(now - 2) % 4]
            || obs_out_data !== obs_history_data[(now - 2) % 4])
            fail("obs_out differs from obs_in two cycles earlier");
        else if (obs_out_valid)
            obs_transfers++;
    endtask

    // segment control
    task automatic start_play(input string name, input int lead);
        load_segment(name);
        play_index = 2;
        play_base = cycle + lead;
        window_until = NEVER;
        window_from = NEVER;
        switched = 1'b0;
        play_active = 1'b1;
    endtask

    task automatic start_hunt(input string name, input longint rise);
        int m;
        load_segment(name);
        for (int i = 0; i < 256; i++)
            hunt_presented[i] = 1'b0;
        for (int q = 0; q < HUNT_STARTS; q++)
            hunt_count[q] = 0;
        hunt_last_offset = 0;
        for (int i = 2; i < entry_count; i++) begin
            if (entry_kind(i) == KIND_HUNT_INPUT) begin
                hunt_presented[entry_offset(i)] = 1'b1;
                hunt_last_offset = entry_offset(i);
            end else if (entry_kind(i) == KIND_HUNT_EXPECTED) begin
                m = int'(entry_word(i, 2));
                hunt_table[entry_offset(i) * HUNT_DEPTH + m] = entry_word(i, 1);
                hunt_count[entry_offset(i)] = m + 1;
            end
        end
        play_index = 2;
        play_base = rise + 1;
        hunt_base = rise + 1;
        hunt_rise = rise;
        hunt_first_accept = -1;
        hunting = 1'b1;
        play_active = 1'b1;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_until_cycle(input longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    // Waits until every expected output has come and the block is empty.
    task automatic wait_drained();
        longint limit;
        limit = cycle + 8 * MAX_ENTRIES + 4 * latency;
        while ((play_active || hunting || expected.size() > 0) && cycle < limit)
            @(posedge clk);
        if (cycle >= limit)
            fail("segment did not drain");
        wait_cycles(latency + 16);
    endtask

    function automatic longint entry_cycle(input int index);
        return play_base + entry_offset(index + 2);
    endfunction

    // AHB-Lite master
    typedef struct {
        bit select;
        logic [12:0] address;
        bit write;
        logic [2:0] size;
        logic [1:0] trans;
        logic [31:0] wdata;
        bit expect_error;
        bit check_rdata;
        logic [31:0] rdata;
        logic [31:0] rdata_mask;
    } transfer_t;

    transfer_t transfers[$];
    logic [31:0] read_data[$];
    bit bus_owned = 1'b0;
    bit other_stall = 1'b0;
    bit release_fabric_reset = 1'b0;

    assign hready = other_stall ? 1'b0 : (bus_owned ? hreadyout : 1'b1);

    function automatic transfer_t make_transfer(input logic [12:0] address, input bit write,
                                                input logic [31:0] wdata);
        transfer_t transfer;
        transfer.select = 1'b1;
        transfer.address = address;
        transfer.write = write;
        transfer.size = 3'd2;
        transfer.trans = HTRANS_NONSEQ;
        transfer.wdata = wdata;
        transfer.expect_error = 1'b0;
        transfer.check_rdata = 1'b0;
        transfer.rdata = '0;
        transfer.rdata_mask = '1;
        return transfer;
    endfunction

    task automatic queue_write(input logic [12:0] address, input logic [31:0] data);
        transfers.push_back(make_transfer(address, 1'b1, data));
    endtask

    task automatic queue_read(input logic [12:0] address);
        transfers.push_back(make_transfer(address, 1'b0, '0));
    endtask

    task automatic queue_check(input logic [12:0] address, input logic [31:0] value);
        transfer_t transfer;
        transfer = make_transfer(address, 1'b0, '0);
        transfer.check_rdata = 1'b1;
        transfer.rdata = value;
        transfers.push_back(transfer);
    endtask

    task automatic queue_error(input logic [12:0] address, input bit write, input logic [2:0] size);
        transfer_t transfer;
        transfer = make_transfer(address, write, 32'h5a5a_a5a5);
        transfer.size = size;
        transfer.expect_error = 1'b1;
        transfers.push_back(transfer);
    endtask

    task automatic queue_raw(input bit select, input logic [1:0] trans, input logic [12:0] address,
                             input bit write, input logic [31:0] wdata);
        transfer_t transfer;
        transfer = make_transfer(address, write, wdata);
        transfer.select = select;
        transfer.trans = trans;
        transfers.push_back(transfer);
    endtask

    task automatic drive_address(input transfer_t transfer, input bit present);
        hsel = present && transfer.select;
        haddr = present ? transfer.address : 13'h0;
        htrans = present ? transfer.trans : HTRANS_IDLE;
        hwrite = present && transfer.write;
        hsize = present ? transfer.size : 3'd2;
    endtask

    // The bus is sampled at the falling edge and driven just after the
    // rising edge. Verilator lets an always block see what a task assigns
    // at the same edge, even with nonblocking assignments.
    logic sampled_hreadyout = 1'b1;
    logic sampled_hresp = 1'b0;
    logic sampled_hready = 1'b1;
    logic [31:0] sampled_hrdata = '0;

    task automatic hclk_step();
        @(negedge hclk);
        sampled_hreadyout = hreadyout;
        sampled_hresp = hresp;
        sampled_hready = hready;
        sampled_hrdata = hrdata;
        @(posedge hclk);
        #0.1;
    endtask

    // Runs the queued transfers back to back, one address phase per cycle.
    task automatic ahb_run();
        int address_index;
        int data_index;
        int next_index;
        int data_cycles;
        int count;
        transfer_t idle;
        idle = make_transfer(13'h0, 1'b0, '0);
        count = transfers.size();
        read_data.delete();
        address_index = -1;
        data_index = -1;
        next_index = 0;
        data_cycles = 0;

        hclk_step();
        if (release_fabric_reset) begin
            hresetn = 1'b1;
            release_fabric_reset = 1'b0;
        end
        if (count > 0) begin
            address_index = 0;
            next_index = 1;
            drive_address(transfers[0], 1'b1);
        end

        while (address_index >= 0 || data_index >= 0) begin
            hclk_step();
            if (data_index >= 0)
                check_data_phase(transfers[data_index], data_cycles);
            if (sampled_hready === 1'b1) begin
                if (data_index >= 0) begin
                    read_data.push_back(sampled_hrdata);
                end
                data_index = address_index;
                data_cycles = 0;
                if (next_index < count) begin
                    address_index = next_index;
                    next_index++;
                end else begin
                    address_index = -1;
                end
            end else begin
                data_cycles++;
                if (data_cycles > 4) begin
                    fail("AHB data phase does not end");
                    break;
                end
            end
            drive_address(address_index >= 0 ? transfers[address_index] : idle, address_index >= 0);
            hwdata = data_index >= 0 ? transfers[data_index].wdata : 32'h0;
            bus_owned = data_index >= 0 && transfers[data_index].select;
        end
        transfers.delete();
    endtask

    task automatic check_data_phase(input transfer_t transfer, input int data_cycles);
        string what;
        what = $sformatf("%s of %03h (size %0d, htrans %0d)", transfer.write ? "write" : "read",
                         transfer.address, transfer.size, transfer.trans);
        if (!transfer.select)
            return;
        if (transfer.trans[1] && transfer.expect_error) begin
            if (data_cycles == 0 && (sampled_hreadyout !== 1'b0 || sampled_hresp !== 1'b1))
                fail($sformatf("%s: first ERROR cycle has sampled_hreadyout %b sampled_hresp %b", what, sampled_hreadyout, sampled_hresp));
            if (data_cycles == 1 && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b1))
                fail($sformatf("%s: second ERROR cycle has sampled_hreadyout %b sampled_hresp %b", what, sampled_hreadyout, sampled_hresp));
        end else begin
            if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)
                fail($sformatf("%s: expected a zero-wait OKAY, seen sampled_hreadyout %b sampled_hresp %b",
                               what, sampled_hreadyout, sampled_hresp));
            if (transfer.trans[1] && !transfer.write && transfer.check_rdata
                && (sampled_hrdata & transfer.rdata_mask) !== (transfer.rdata & transfer.rdata_mask))
                fail($sformatf("%s: read %08h, expected %08h", what, sampled_hrdata, transfer.rdata));
            if ((!transfer.trans[1] || transfer.write) && sampled_hrdata !== 32'h0)
                fail($sformatf("%s: sampled_hrdata %08h outside a read data phase", what, sampled_hrdata));
        end
    endtask

    task automatic write_register(input logic [12:0] address, input logic [31:0] data);
        queue_write(address, data);
        ahb_run();
    endtask

    task automatic read_register(input logic [12:0] address, output logic [31:0] data);
        queue_read(address);
        ahb_run();
        data = read_data[0];
    endtask

    task automatic check_register(input logic [12:0] address, input logic [31:0] value);
        queue_check(address, value);
        ahb_run();
    endtask

    // A transfer to this slave held while another slave drives hready low.
    // With cancel the master turns it into IDLE before hready rises, as it
    // may after an ERROR from that slave.
    task automatic foreign_stall(input logic [12:0] address, input logic [31:0] data,
                                 input int stall_cycles, input bit cancel);
        transfer_t transfer;
        transfer = make_transfer(address, 1'b1, data);
        hclk_step();
        other_stall = 1'b1;
        drive_address(transfer, 1'b1);
        repeat (stall_cycles) hclk_step();
        other_stall = 1'b0;
        if (cancel) begin
            drive_address(transfer, 1'b0);
            hclk_step();
        end else begin
            hclk_step();
            drive_address(transfer, 1'b0);
            hwdata = data;
            bus_owned = 1'b1;
            hclk_step();
            if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)
                fail("write after another slave's wait states got no OKAY");
            bus_owned = 1'b0;
            hwdata = 32'h0;
        end
    endtask

    // A read of ours, then another slave's transfer with two wait states
    // while our next read waits in its address phase. Neither the other
    // slave's address nor the held one may be taken early.
    task automatic foreign_wait_read(input logic [12:0] first, input logic [31:0] first_value,
                                     input logic [12:0] second, input logic [31:0] second_value);
        transfer_t ours;
        transfer_t theirs;
        ours = make_transfer(first, 1'b0, '0);
        theirs = make_transfer(ADDR_COMMIT, 1'b1, '0);
        theirs.select = 1'b0;
        hclk_step();
        drive_address(ours, 1'b1);
        hclk_step();

        drive_address(theirs, 1'b1);
        bus_owned = 1'b1;
        hclk_step();
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0 || sampled_hrdata !== first_value)
            fail($sformatf("read of %03h before another slave's transfer: hrdata %08h, expected %08h",
                           first, sampled_hrdata, first_value));

        ours.address = second;
        drive_address(ours, 1'b1);
        bus_owned = 1'b0;
        other_stall = 1'b1;
        repeat (2) begin
            hclk_step();
            if (sampled_hrdata !== 32'h0)
                fail($sformatf("hrdata %08h while another slave holds hready low", sampled_hrdata));
        end
        other_stall = 1'b0;
        hclk_step();

        theirs.address = first;
        theirs.trans = HTRANS_IDLE;
        drive_address(theirs, 1'b1);
        bus_owned = 1'b1;
        hclk_step();
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0 || sampled_hrdata !== second_value)
            fail($sformatf("read of %03h after another slave's wait states: hrdata %08h, expected %08h",
                           second, sampled_hrdata, second_value));
        bus_owned = 1'b0;
        drive_address(theirs, 1'b0);
    endtask

    // settings
    logic [31:0] status_log[$];

    task automatic check_active(input logic [31:0] thresholds, input logic [31:0] profile,
                                input string when);
        logic [31:0] value;
        read_register(ADDR_ACTIVE_THRESH1, value);
        if (value !== {16'h0, thresholds[15:0]})
            fail($sformatf("%s: ACTIVE_THRESH1 %08h, expected %04h", when, value, thresholds[15:0]));
        read_register(ADDR_ACTIVE_THRESH2, value);
        if (value !== {16'h0, thresholds[31:16]})
            fail($sformatf("%s: ACTIVE_THRESH2 %08h, expected %04h", when, value, thresholds[31:16]));
        read_register(ADDR_ACTIVE_PROFILE, value);
        if (value !== {24'h0, profile[7:0]})
            fail($sformatf("%s: ACTIVE_PROFILE %08h, expected %02h", when, value, profile[7:0]));
    endtask

    task automatic queue_staging(input logic [31:0] thresholds, input logic [31:0] profile);
        queue_write(ADDR_THRESH1, {16'h0, thresholds[15:0]});
        queue_write(ADDR_THRESH2, {16'h0, thresholds[31:16]});
        queue_write(ADDR_PROFILE, profile);
    endtask

    // Writes COMMIT and reads STATUS back to back. Returns the number of
    // STATUS reads (one per hclk cycle) until busy first reads 0.
    task automatic commit_and_poll(input logic [31:0] value, input int reads, output int busy_reads);
        int commit_slot;
        commit_slot = transfers.size();
        queue_write(ADDR_COMMIT, value);
        repeat (reads) queue_read(ADDR_STATUS);
        ahb_run();
        status_log.delete();
        for (int i = commit_slot + 1; i < read_data.size(); i++)
            status_log.push_back(read_data[i]);
        busy_reads = -1;
        foreach (status_log[i]) begin
            if (status_log[i][0] === 1'b0 && busy_reads < 0)
                busy_reads = i + 1;
            else if (status_log[i][0] !== 1'b0 && busy_reads >= 0)
                fail($sformatf("STATUS.busy rises again %0d cycles after the commit", i + 1));
        end
        // the STATUS read right after COMMIT may still see the idle state
        if (status_log.size() > 1 && status_log[1][0] !== 1'b1)
            fail("STATUS.busy is not high after a commit");
        if (busy_reads < 0)
            fail($sformatf("STATUS.busy still high %0d cycles after the commit", reads));
    endtask

    task automatic apply_settings(input logic [31:0] thresholds, input logic [31:0] profile);
        int busy_reads;
        queue_staging(thresholds, profile);
        commit_and_poll(32'h1, 24, busy_reads);
        if (busy_reads > 16)
            fail($sformatf("STATUS.busy cleared %0d hclk cycles after a commit made while idle", busy_reads));
        check_active(thresholds, profile, "after commit");
    endtask

    // Picks the COMMIT write whose take falls in cycle base + take_offset, for
    // a base at least 8 cycles ahead. Following the specification, the set
    // is committed at the end of the write's data phase, req rises at the next
    // hclk edge and reaches the compute side through two clk flops, and the
    // set is taken in the cycle after that.
    // The hclk edge that raises req keeps at least TAKE_MARGIN_PS from every
    // clk edge, so that the first flop of the request synchronizer takes it
    // at a known edge. hclk edges alternate between two phases half a clk
    // period apart, so one of any two edges in a row qualifies.
    localparam longint TAKE_MARGIN_PS = 200;

    task automatic plan_take(input int take_offset, output longint base,
                             output longint commit_edge, output longint first_seen);
        longint request_ps;
        @(negedge clk);
        commit_edge = hclk_rises + 3;
        forever begin
            request_ps = hclk_rise_ps(commit_edge + 1);
            first_seen = (request_ps + clk_high_ps) / (clk_low_ps + clk_high_ps) + 1;
            base = first_seen + 2 - take_offset;
            if (request_ps - clk_rise_ps(first_seen - 1) >= TAKE_MARGIN_PS
                && clk_rise_ps(first_seen) - request_ps >= TAKE_MARGIN_PS
                && base >= cycle + 8)
                break;
            commit_edge++;
        end
    endtask

    // Writes COMMIT with its data phase ending at hclk rise commit_edge. The
    // next hclk edge raises req, and the cycle count is probed just inside
    // the margin on either side of it, which checks the edge times that
    // plan_take assumed.
    task automatic timed_commit(input longint commit_edge, input longint first_seen);
        transfer_t transfer;
        real probe_ns;
        transfer = make_transfer(ADDR_COMMIT, 1'b1, 32'h1);
        hclk_step();
        while (hclk_rises - 1 < commit_edge - 2)
            hclk_step();
        if (hclk_rises - 1 != commit_edge - 2)
            fail($sformatf("hclk rise %0d passed before the timed commit", commit_edge - 2));

        drive_address(transfer, 1'b1);
        hclk_step();
        drive_address(transfer, 1'b0);
        hwdata = transfer.wdata;
        bus_owned = 1'b1;
        hclk_step();
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)
            fail("timed COMMIT got no zero-wait OKAY");
        bus_owned = 1'b0;
        hwdata = 32'h0;

        probe_ns = (TAKE_MARGIN_PS - 10) / 1000.0;
        #(2.0 * HCLK_HALF_PS / 1000.0 - 0.1 - probe_ns);
        if (cycle != first_seen - 1)
            fail($sformatf("cycle %0d just before req rises, planned %0d", cycle, first_seen - 1));
        @(posedge hclk);
        #(probe_ns);
        if (hclk_rises - 1 != commit_edge + 1)
            fail($sformatf("req rises at hclk rise %0d, planned %0d", hclk_rises - 1, commit_edge + 1));
        if (cycle != first_seen - 1)
            fail($sformatf("cycle %0d just after req rises, planned %0d", cycle, first_seen - 1));
    endtask

    task automatic wait_ready_idle(input int limit);
        logic [31:0] status;
        int polls;
        polls = 0;
        status = '1;
        while (polls < limit && status[1:0] !== 2'b10) begin
            read_register(ADDR_STATUS, status);
            polls++;
        end
        if (status[1:0] !== 2'b10)
            fail($sformatf("STATUS %08h: not ready and idle after %0d polls", status, polls));
    endtask

    task automatic check_status(input logic [31:0] value, input string when);
        logic [31:0] status;
        read_register(ADDR_STATUS, status);
        if (status !== value)
            fail($sformatf("%s: STATUS %08h, expected %08h", when, status, value));
    endtask

    // resets
    task automatic compute_reset(input int low_cycles, output longint rise);
        longint fall;
        @(negedge clk);
        rst_n = 1'b0;
        fall = cycle;
        obs_check_from = NEVER;
        play_active = 1'b0;
        hunting = 1'b0;
        expected.delete();
        // The internal reset lasts from the 2nd edge after the fall to the
        // 4th edge after the rise, or the 2nd in test mode, which bypasses
        // the synchronizer. obs_out lags it by 2 cycles and must follow
        // obs_in again right after it.
        obs_quiet_from = fall + 6;
        obs_quiet_until = fall + low_cycles + 2;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
        rise = cycle;
        obs_check_from = rise + release_edges + 2;
    endtask

    task automatic begin_fabric_reset(input int low_cycles);
        hclk_step();
        hresetn = 1'b0;
        repeat (low_cycles - 1) hclk_step();
        release_fabric_reset = 1'b1;
    endtask

    task automatic write_coefficients();
        logic [63:0] words [0:1023];
        for (int i = 0; i < 1024; i++)
            words[i] = '1;
        $readmemh("tests/cases/coefs.hex", words);
        for (int i = 0; i < 1024 && words[i] !== 64'hffff_ffff_ffff_ffff; i++)
            queue_write(words[i][44:32], words[i][31:0]);
        if (transfers.size() == 0)
            fail("tests/cases/coefs.hex holds no coefficients");
        ahb_run();
    endtask

    function automatic logic [31:0] defaults_thresholds();
        return 32'hffff_ffff;
    endfunction

    // start-up
    task automatic power_up();
        logic [31:0] value;
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_cycles(20);
        @(negedge clk);
        rst_n = 1'b1;
        begin_fabric_reset(1);
        ahb_run();
        obs_check_from = cycle + 8;
        wait_ready_idle(64);
        check_stream = 1'b1;
        read_register(ADDR_CONFIG, value);
        taps = int'(value[5:0]);
        latency = 66 + 8 * taps;
        if (taps != CASE_TAPS)
            fail($sformatf("CONFIG gives %0d taps, the cases are for %0d", taps, CASE_TAPS));
        check_register(ADDR_ID, ID_VALUE);
        check_active(defaults_thresholds(), 32'h0, "after power-up");
        write_coefficients();
    endtask

    // runs
    task automatic run_workload();
        real cycles_per_sample;
        load_segment("workload");
        apply_settings(set_a_thresh, set_a_profile);
        accepted_first = -1;
        accepted_count = 0;
        first_output = -1;
        outputs_seen = 0;
        start_play("workload", 8);

        // idle profile rewritten during traffic
        wait_cycles(4000);
        for (int sram = 0; sram < 4; sram++)
            for (int k = 0; k < 16; k++)
                queue_write(13'h1000 + 13'h400 * sram + 13'h40 * 7 + 13'(4 * k), $urandom);
        ahb_run();

        wait_drained();
        check_status(32'h2, "after the workload");
        if (accepted_count > 1) begin
            cycles_per_sample = real'(accepted_last - accepted_first) / real'(accepted_count - 1);
            $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
            $display("FIGURE latency_cycles %0d", first_output - accepted_first);
            $display("FIGURE taps %0d", taps);
            if (outputs_seen != accepted_count)
                fail($sformatf("%0d outputs for %0d samples", outputs_seen, accepted_count));
        end
        if (obs_transfers < 1000)
            fail("too few observation transfers checked");
    endtask

    task automatic profile_switch(input string name, input int commit_at);
        int busy_reads;
        load_segment(name);
        apply_settings(set_a_thresh, set_a_profile);
        start_play(name, 8);
        wait_until_cycle(entry_cycle(commit_at));
        window_until = cycle;
        queue_staging(set_b_thresh, set_b_profile);
        commit_and_poll(32'h1, 24, busy_reads);
        if (busy_reads > 16)
            fail($sformatf("STATUS.busy cleared %0d hclk cycles after a commit made while idle", busy_reads));
        // Until both iterations have filtered only with the new set, an
        // output may be either; compare_output allows one switch in between.
        window_from = cycle + latency + 16 * ((taps - 1) / 2) + 8;
        wait_drained();
        if (!switched)
            $display("note: %s switched between two compared outputs", name);
        check_active(set_b_thresh, set_b_profile, name);
    endtask

    task automatic exact_segment(input string name);
        load_segment(name);
        apply_settings(set_a_thresh, set_a_profile);
        start_play(name, 8);
        wait_drained();
    endtask

    task automatic run_profile();
        profile_switch("switch1", 150);
        profile_switch("switch2", 150);
        exact_segment("impulse_i1c0");
        exact_segment("impulse_i1c1");
        exact_segment("impulse_i2c0");
        exact_segment("impulse_i2c1");
    endtask

    task automatic run_threshold();
        exact_segment("thresh1");
        exact_segment("thresh2");
        exact_segment("saturate");
        exact_segment("square1");
        exact_segment("square2");
        exact_segment("random1");
        exact_segment("random2");
    endtask

    task automatic run_grid();
        load_segment("grid");
        apply_settings(set_a_thresh, set_a_profile);
        check_status(32'h2, "before the grid test");
        start_play("grid", 8);
        wait_drained();
        check_status(32'h6, "after off-grid valids");
    endtask

    task automatic run_ahb();
        logic [31:0] value;

        // reads of every register
        queue_check(ADDR_ID, ID_VALUE);
        queue_check(ADDR_THRESH1, 32'h0000_ffff);
        queue_check(ADDR_THRESH2, 32'h0000_ffff);
        queue_check(ADDR_PROFILE, 32'h0);
        queue_check(ADDR_COMMIT, 32'h0);
        queue_check(ADDR_STATUS, 32'h2);
        queue_check(ADDR_ACTIVE_THRESH1, 32'h0000_ffff);
        queue_check(ADDR_ACTIVE_THRESH2, 32'h0000_ffff);
        queue_check(ADDR_ACTIVE_PROFILE, 32'h0);
        queue_check(ADDR_CONFIG, CASE_TAPS);
        ahb_run();

        // writes, unlisted bits, and reads right behind them
        queue_write(ADDR_THRESH1, 32'hdead_1234);
        queue_check(ADDR_THRESH1, 32'h0000_1234);
        queue_write(ADDR_THRESH2, 32'hffff_8001);
        queue_check(ADDR_THRESH2, 32'h0000_8001);
        queue_write(ADDR_PROFILE, 32'hffff_ffa5);
        queue_check(ADDR_PROFILE, 32'h0000_00a5);
        queue_check(ADDR_ACTIVE_THRESH1, 32'h0000_ffff);
        queue_check(ADDR_ACTIVE_PROFILE, 32'h0);
        ahb_run();

        // write-only and read-only space
        queue_error(ADDR_ID, 1'b1, 3'd2);
        queue_error(ADDR_STATUS, 1'b1, 3'd2);
        queue_error(ADDR_ACTIVE_THRESH1, 1'b1, 3'd2);
        queue_error(ADDR_ACTIVE_THRESH2, 1'b1, 3'd2);
        queue_error(ADDR_ACTIVE_PROFILE, 1'b1, 3'd2);
        queue_error(ADDR_CONFIG, 1'b1, 3'd2);
        queue_error(13'h1000, 1'b0, 3'd2);
        queue_error(13'h1ffc, 1'b0, 3'd2);
        queue_error(13'h1a44, 1'b0, 3'd2);
        queue_check(ADDR_ID, ID_VALUE);
        queue_check(ADDR_CONFIG, CASE_TAPS);
        queue_check(ADDR_ACTIVE_THRESH2, 32'h0000_ffff);
        ahb_run();

        // unmapped addresses, sizes and alignment
        queue_error(13'h028, 1'b0, 3'd2);
        queue_error(13'h028, 1'b1, 3'd2);
        queue_error(13'h400, 1'b0, 3'd2);
        queue_error(13'hffc, 1'b1, 3'd2);
        queue_error(ADDR_THRESH1, 1'b1, 3'd0);
        queue_error(ADDR_THRESH1, 1'b1, 3'd1);
        queue_error(ADDR_THRESH1, 1'b1, 3'd3);
        queue_error(ADDR_THRESH1, 1'b0, 3'd1);
        queue_error(13'h005, 1'b1, 3'd2);
        queue_error(13'h006, 1'b0, 3'd2);
        queue_error(13'h00b, 1'b1, 3'd2);
        queue_error(13'h1002, 1'b1, 3'd2);
        queue_error(13'h1000, 1'b1, 3'd1);
        queue_check(ADDR_THRESH1, 32'h0000_1234);
        queue_check(ADDR_THRESH2, 32'h0000_8001);
        queue_check(ADDR_PROFILE, 32'h0000_00a5);
        ahb_run();

        // IDLE, BUSY, unselected and SEQ transfers
        queue_raw(1'b1, HTRANS_IDLE, ADDR_THRESH1, 1'b1, 32'h0000_0001);
        queue_raw(1'b1, HTRANS_BUSY, ADDR_THRESH1, 1'b1, 32'h0000_0002);
        queue_raw(1'b0, HTRANS_NONSEQ, ADDR_THRESH1, 1'b1, 32'h0000_0003);
        queue_raw(1'b1, HTRANS_IDLE, ADDR_THRESH2, 1'b0, 32'h0);
        queue_check(ADDR_THRESH1, 32'h0000_1234);
        queue_raw(1'b1, HTRANS_SEQ, ADDR_THRESH2, 1'b1, 32'h0000_4321);
        queue_check(ADDR_THRESH2, 32'h0000_4321);
        queue_error(13'h030, 1'b0, 3'd2);
        queue_check(ADDR_ID, ID_VALUE);
        ahb_run();

        // reads back to back, then with an IDLE or an unselected transfer
        // to another address in their data phase
        queue_check(ADDR_THRESH1, 32'h0000_1234);
        queue_check(ADDR_CONFIG, CASE_TAPS);
        queue_check(ADDR_ID, ID_VALUE);
        queue_raw(1'b1, HTRANS_IDLE, ADDR_THRESH2, 1'b0, 32'h0);
        queue_check(ADDR_PROFILE, 32'h0000_00a5);
        queue_raw(1'b0, HTRANS_NONSEQ, ADDR_ID, 1'b0, 32'h0);
        queue_check(ADDR_THRESH2, 32'h0000_4321);
        queue_raw(1'b1, HTRANS_BUSY, ADDR_CONFIG, 1'b0, 32'h0);
        queue_raw(1'b0, HTRANS_SEQ, ADDR_THRESH1, 1'b1, 32'h0000_0bad);
        queue_check(ADDR_ID, ID_VALUE);
        ahb_run();
        foreign_wait_read(ADDR_THRESH2, 32'h0000_4321, ADDR_PROFILE, 32'h0000_00a5);
        foreign_wait_read(ADDR_CONFIG, CASE_TAPS, ADDR_THRESH1, 32'h0000_1234);

        // hready held low by another slave
        foreign_stall(ADDR_THRESH1, 32'h0000_1111, 3, 1'b0);
        check_register(ADDR_THRESH1, 32'h0000_1111);
        foreign_stall(ADDR_THRESH1, 32'h0000_2222, 2, 1'b1);
        check_register(ADDR_THRESH1, 32'h0000_1111);

        // commit makes the staging values active
        apply_settings({16'h4321, 16'h1111}, 32'ha5);

        // coefficient writes land in an idle profile
        for (int k = 0; k < 16; k++)
            queue_write(13'h1000 + 13'h40 * 9 + 13'(4 * k), $urandom);
        ahb_run();

        // fabric reset: no transfer taken during it, then a write and a read
        // in its first cycles
        hclk_step();
        hresetn = 1'b0;
        hclk_step();
        hsel = 1'b1;
        haddr = ADDR_THRESH2;
        htrans = HTRANS_NONSEQ;
        hwrite = 1'b1;
        hclk_step();
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hwdata = 32'h0000_0bad;
        hclk_step();
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0 || sampled_hrdata !== 32'h0)
            fail($sformatf("during the fabric reset: hreadyout %b hresp %b hrdata %08h",
                           sampled_hreadyout, sampled_hresp, sampled_hrdata));
        hwdata = 32'h0;
        release_fabric_reset = 1'b1;
        queue_write(ADDR_THRESH1, 32'h0000_3333);
        queue_check(ADDR_THRESH1, 32'h0000_3333);
        queue_check(ADDR_THRESH2, 32'h0000_ffff);
        queue_check(ADDR_PROFILE, 32'h0);
        ahb_run();

        // the automatic commit after the reset takes the staging registers
        wait_ready_idle(64);
        check_active({16'hffff, 16'h3333}, 32'h0, "after the fabric reset");
        read_register(ADDR_STATUS, value);
        if (value !== 32'h2)
            fail($sformatf("STATUS %08h after the fabric reset", value));
    endtask

    task automatic run_compute_reset();
        longint rise;
        logic [31:0] status;
        bit ready_dropped;

        // one-cycle reset, then a valid in every cycle
        load_segment("creset_pre");
        apply_settings(set_a_thresh, set_a_profile);
        start_play("creset_pre", 8);
        wait_until_cycle(entry_cycle(40) + latency + 1);
        compute_reset(1, rise);
        start_hunt("hunt_cycle", rise);
        wait_drained();
        if (hunt_first_accept >= 0)
            $display("first accepted %0d cycles after rst_n rose (one-cycle reset)", hunt_first_accept - rise);
        check_status(32'h6, "after the one-cycle reset");
        check_active(set_a_thresh, set_a_profile, "after the one-cycle reset");

        // long reset, then a valid every 8 cycles
        start_play("creset_pre", 8);
        wait_until_cycle(entry_cycle(60) + latency + 3);
        fork
            begin
                compute_reset(40, rise);
                start_hunt("hunt_slot", rise);
            end
            begin
                ready_dropped = 1'b0;
                repeat (6) begin
                    read_register(ADDR_STATUS, status);
                    if (status[1] === 1'b0)
                        ready_dropped = 1'b1;
                end
            end
        join
        wait_drained();
        if (!ready_dropped)
            fail("STATUS.ready stayed high during a 40-cycle compute reset");
        if (hunt_first_accept >= 0)
            $display("first accepted %0d cycles after rst_n rose (long reset)", hunt_first_accept - rise);
        check_status(32'h2, "after the long reset");

        // one-cycle reset right behind heavy clipping, so that the clipper
        // stages and tap lines hold noise of samples that must never leave
        load_segment("creset_heavy");
        apply_settings(set_a_thresh, set_a_profile);
        start_play("creset_heavy", 8);
        wait_until_cycle(entry_cycle(61) + latency + 1);
        compute_reset(1, rise);
        start_hunt("hunt_heavy", rise);
        wait_drained();
        if (hunt_first_accept >= 0)
            $display("first accepted %0d cycles after rst_n rose (after heavy clipping)", hunt_first_accept - rise);
        check_active(set_a_thresh, set_a_profile, "after the reset behind heavy clipping");

        // test mode with scan_en low: the block works as usual, and rst_n
        // reaches the internal reset without the synchronizer
        @(negedge clk);
        test_mode = 1'b1;
        release_edges = 2;
        start_play("creset_heavy", 8);
        wait_until_cycle(entry_cycle(80) + latency + 1);
        fork
            begin
                compute_reset(40, rise);
                start_hunt("hunt_heavy", rise);
            end
            begin
                ready_dropped = 1'b0;
                repeat (6) begin
                    read_register(ADDR_STATUS, status);
                    if (status[1] === 1'b0)
                        ready_dropped = 1'b1;
                end
            end
        join
        wait_drained();
        if (!ready_dropped)
            fail("STATUS.ready stayed high during a compute reset in test mode");
        if (hunt_first_accept >= 0)
            $display("first accepted %0d cycles after rst_n rose (test mode)", hunt_first_accept - rise);
        @(negedge clk);
        test_mode = 1'b0;
        release_edges = 4;
        check_status(32'h6, "after the reset in test mode");
    endtask

    task automatic run_fabric_reset();
        longint release_cycle;
        int margin;
        margin = int'($ceil(32 * 4.0 / period_ns)) + latency + 16 * ((taps - 1) / 2) + 8;

        // reset alone in mid-traffic; the defaults come back
        load_segment("freset_a");
        apply_settings(set_a_thresh, set_a_profile);
        start_play("freset_a", 8);
        wait_until_cycle(entry_cycle(90));
        begin_fabric_reset(4);
        window_until = cycle;
        queue_check(ADDR_ID, ID_VALUE);
        queue_check(ADDR_THRESH1, 32'h0000_ffff);
        ahb_run();
        release_cycle = cycle;
        window_from = release_cycle + margin;
        wait_ready_idle(64);
        check_active(set_b_thresh, set_b_profile, "after a fabric reset");
        wait_drained();

        // reset while a transfer is in flight, with a write right after it
        load_segment("freset_b");
        apply_settings(set_a_thresh, set_a_profile);
        start_play("freset_b", 8);
        wait_until_cycle(entry_cycle(90));
        window_until = cycle;
        queue_staging({16'h3000, 16'h3000}, 32'h11);
        queue_write(ADDR_COMMIT, 32'h1);
        ahb_run();
        begin_fabric_reset(3);
        queue_write(ADDR_THRESH1, set_b_thresh & 32'hffff);
        queue_check(ADDR_THRESH1, set_b_thresh & 32'hffff);
        ahb_run();
        release_cycle = cycle;
        window_from = release_cycle + margin;
        wait_ready_idle(64);
        check_active(set_b_thresh, set_b_profile, "after a fabric reset during a transfer");
        wait_drained();
        check_status(32'h2, "after the fabric resets");
    endtask

    task automatic run_settings();
        int busy_reads;
        longint rise;
        logic [31:0] status;
        longint base;
        longint commit_edge;
        longint first_seen;

        // a commit while a transfer is in flight is remembered
        load_segment("settings_a");
        apply_settings(set_a_thresh, set_a_profile);
        start_play("settings_a", 8);
        wait_until_cycle(entry_cycle(100));
        window_until = cycle;
        queue_staging({16'h5000, 16'h5000}, 32'h10);
        queue_write(ADDR_COMMIT, 32'h1);
        queue_staging(set_b_thresh, set_b_profile);
        commit_and_poll(32'h1, 48, busy_reads);
        if (busy_reads > 36)
            fail($sformatf("STATUS.busy cleared %0d hclk cycles after the second commit", busy_reads));
        window_from = cycle + latency + 16 * ((taps - 1) / 2) + 8;
        check_active(set_b_thresh, set_b_profile, "after two commits");
        wait_drained();

        // a commit during the reload after a compute reset
        load_segment("settings_b");
        queue_staging(set_a_thresh, set_a_profile);
        ahb_run();
        compute_reset(10, rise);
        repeat (5) hclk_step();
        write_register(ADDR_COMMIT, 32'h1);
        wait_ready_idle(64);
        check_active(set_a_thresh, set_a_profile, "after a commit during the reload");
        start_play("settings_b", 8);
        wait_drained();

        // grid_error is cleared only by COMMIT bit 1
        start_play("settings_c", 8);
        wait_drained();
        check_status(32'h6, "after an off-grid valid");
        commit_and_poll(32'h1, 24, busy_reads);
        repeat (4) hclk_step();
        check_status(32'h6, "after a plain commit");
        commit_and_poll(32'h3, 24, busy_reads);
        repeat (4) hclk_step();
        check_status(32'h2, "after a commit with bit 1");

        // threshold 1 lowered by a commit whose take is planned to the cycle
        load_segment("settings_take");
        apply_settings(set_a_thresh, set_a_profile);
        queue_staging(set_b_thresh, set_b_profile);
        ahb_run();
        plan_take(entry_offset(1), base, commit_edge, first_seen);
        start_play("settings_take", int'(base - cycle));
        $display("take planned in cycle %0d, %0d cycles after the first sample, req rising %0d ps after a clk edge",
                 first_seen + 2, entry_offset(1), hclk_rise_ps(commit_edge + 1) - clk_rise_ps(first_seen - 1));
        timed_commit(commit_edge, first_seen);
        wait_ready_idle(64);
        check_active(set_b_thresh, set_b_profile, "after the timed commit");
        wait_drained();
        check_status(32'h2, "after the timed commit");
    endtask

    // watchdog
    initial begin
        #2ms;
        $display("ERROR watchdog: run %s did not finish", test_name);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        for (int i = 0; i < 4; i++) begin
            obs_history_data[i] = '0;
            obs_history_valid[i] = 1'b0;
        end

        power_up();
        case (test_name)
            "workload": run_workload();
            "profile": run_profile();
            "threshold": run_threshold();
            "grid": run_grid();
            "ahb": run_ahb();
            "compute_reset": run_compute_reset();
            "fabric_reset": run_fabric_reset();
            "settings": run_settings();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(8);

        if (errors == 0) begin
            $display("run %s: %0d outputs and %0d observation transfers checked",
                     test_name, outputs_seen, obs_transfers);
            $display("BENCH PASS");
        end else begin
            $display("run %s: %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
