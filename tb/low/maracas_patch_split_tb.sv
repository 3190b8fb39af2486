// Release 3.0's wrapper stands here as maracas_patch_ram_reference, a copy that the make target
// renames, since both wrappers define maracas_patch_ram.
module maracas_patch_split_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.0;
  localparam int  WORDS = 256;
  localparam int  MISMATCH_LINES = 10;

  typedef enum int {IDLE, WRITE, READ, BOTH} access_kind;

  logic         clock;
  logic         test_enable;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [127:0] split_data;
  logic [127:0] reference_data;

  maracas_patch_ram split (
    .clock         (clock),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (split_data)
  );

  maracas_patch_ram_reference reference (
    .clock         (clock),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (reference_data)
  );

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  // scoreboard
  logic [127:0] written [WORDS];
  bit           is_written [WORDS];
  int           reads_of [WORDS];

  // counts for the summary
  int cycle;
  int mismatches;
  int words_compared;
  int write_compared;
  int held_compared;
  int write_then_read;
  int read_after_read;
  int test_enable_idle;
  int test_enable_changes;

  // the access of the last rising edge, judged at the falling edge after it
  access_kind   last_kind;
  logic [7:0]   last_address;
  bit           last_defined;
  logic [127:0] held_split;
  logic [127:0] held_reference;
  bit           outputs_known;

  function automatic string halves(input logic [127:0] first, input logic [127:0] second);
    bit low_differs;
    bit high_differs;
    low_differs = first[63:0] !== second[63:0];
    high_differs = first[127:64] !== second[127:64];
    if (low_differs && high_differs)
      return "both halves differ";
    return low_differs ? "low half differs" : "high half differs";
  endfunction

  task automatic mismatch(input string message);
    mismatches++;
    if (mismatches <= MISMATCH_LINES)
      $display("SPLIT mismatch: %s", message);
  endtask

  // A read or write puts the old word of its address on read_data in both wrappers, and an idle
  // cycle, gate open or not, must leave it as it was. Words never written start from different
  // random values in the two wrappers, so a write to such an address is not compared.
  task automatic compare_outputs();
    logic [127:0] expected;
    string        access;
    if (last_kind == IDLE) begin
      if (outputs_known) begin
        held_compared++;
        if (split_data !== held_split || reference_data !== held_reference)
          mismatch($sformatf("read data changed in idle cycle %0d (test_enable %b): split %h, release 3.0 wrapper %h, %s",
                             cycle, test_enable, split_data, reference_data, halves(split_data, held_split)));
      end
    end else begin
      outputs_known = 1;
      access = last_kind == READ ? "read" : last_kind == WRITE ? "write" : "write and read";
      if (last_defined && last_kind != READ)
        write_compared++;
      if (last_defined && split_data !== reference_data)
        mismatch($sformatf("%s of address %0d in cycle %0d: split %h, release 3.0 wrapper %h, %s",
                           access, last_address, cycle, split_data, reference_data, halves(split_data, reference_data)));
      if (last_defined && last_kind == READ) begin
        words_compared++;
        reads_of[last_address]++;
        expected = written[last_address];
        if (reference_data !== expected)
          mismatch($sformatf("read of address %0d in cycle %0d: release 3.0 wrapper %h, written %h",
                             last_address, cycle, reference_data, expected));
      end
    end
    held_split = split_data;
    held_reference = reference_data;
  endtask

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    // halves that were equal would hide a swap
    if (word[127:64] == word[63:0])
      word[64] = ~word[64];
    return word;
  endfunction

  // one core cycle: judge the last rising edge, then set up the next access at the falling edge
  task automatic access(input access_kind kind, input logic [7:0] address, input bit test);
    @(negedge clock);
    compare_outputs();
    if (kind == READ && last_kind == WRITE && last_address == address)
      write_then_read++;
    if (kind == READ && last_kind == READ)
      read_after_read++;
    if (kind == IDLE && test)
      test_enable_idle++;
    if (test != test_enable)
      test_enable_changes++;
    last_kind = kind;
    last_address = address;
    last_defined = is_written[address];
    test_enable = test;
    write_enable = kind == WRITE || kind == BOTH;
    read_enable = kind == READ || kind == BOTH;
    write_address = kind == READ ? 8'($urandom) : address;
    read_address = kind == WRITE ? 8'($urandom) : address;
    write_data = random_word();
    if (write_enable) begin
      written[address] = write_data;
      is_written[address] = 1;
    end
    cycle++;
  endtask

  function automatic bit random_test();
    return $urandom_range(3) == 0;
  endfunction

  int operations;
  int seed;
  int unread;
  int kind_draw;

  initial begin
    if (!$value$plusargs("operations=%d", operations))
      operations = 20000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int address = 0; address < WORDS; address++) begin
      is_written[address] = 0;
      reads_of[address] = 0;
    end
    cycle = 0;
    mismatches = 0;
    words_compared = 0;
    write_compared = 0;
    held_compared = 0;
    write_then_read = 0;
    read_after_read = 0;
    test_enable_idle = 0;
    test_enable_changes = 0;
    outputs_known = 0;
    last_kind = IDLE;
    last_address = 0;
    test_enable = 0;
    write_enable = 0;
    read_enable = 0;
    write_address = 0;
    read_address = 0;
    write_data = 0;

    // idle cycles, the gates opened only by test_enable
    repeat (8)
      access(IDLE, 0, random_test());

    // every address written in order, then read back in reverse with no cycle between reads
    for (int address = 0; address < WORDS; address++)
      access(WRITE, 8'(address), random_test());
    for (int address = WORDS - 1; address >= 0; address--)
      access(READ, 8'(address), random_test());

    // every address written and read in the next cycle, in a shuffled order
    begin
      int order [WORDS];
      for (int index = 0; index < WORDS; index++)
        order[index] = index;
      order.shuffle();
      foreach (order[index]) begin
        access(WRITE, 8'(order[index]), random_test());
        access(READ, 8'(order[index]), random_test());
      end
    end

    // random accesses, with runs of idle cycles and a read held across them
    for (int step = 0; step < operations; step++) begin
      kind_draw = $urandom_range(99);
      if (kind_draw < 30)
        access(WRITE, 8'($urandom), random_test());
      else if (kind_draw < 70)
        access(READ, 8'($urandom), random_test());
      else if (kind_draw < 75)
        // the write wins in both wrappers, although the patch writer and reader never meet on one bank
        access(BOTH, 8'($urandom), random_test());
      else
        repeat ($urandom_range(1, 4))
          access(IDLE, 8'($urandom), random_test());
    end
    access(IDLE, 0, 0);
    access(IDLE, 0, 0);

    // summary
    unread = 0;
    for (int address = 0; address < WORDS; address++)
      if (reads_of[address] == 0)
        unread++;
    $display("SPLIT words compared %0d (write then read %0d, read after read %0d), old words of writes %0d, held words %0d, idle cycles with test_enable high %0d, test_enable changes %0d, addresses never read %0d, mismatches %0d",
             words_compared, write_then_read, read_after_read, write_compared, held_compared, test_enable_idle,
             test_enable_changes, unread, mismatches);
    if (words_compared == 0)
      $display("SPLIT FAIL: no read word was compared");
    else if (unread > 0 || write_then_read == 0 || read_after_read == 0 || test_enable_idle == 0)
      $display("SPLIT FAIL: the accesses did not cover every address and sequence");
    else if (mismatches > 0)
      $display("SPLIT FAIL: %0d mismatches", mismatches);
    else
      $display("SPLIT PASS: %0d words compared", words_compared);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 1000000);
    $display("SPLIT FAIL: the run did not end within 1,000,000 cycles");
    $finish;
  end

endmodule
