// Readout scoreboard fed with the model's own records, then with broken ones
module readout_scoreboard_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;
  import tb_ethernet_pkg::*;

  tb_readout_scoreboard exact_board ();
  tb_readout_scoreboard loose_board ();

  string exact_dir, loose_dir;
  logic [31:0] sequence_number = 0;

  function automatic wire_frame datagram(input bytes_t record);
    wire_frame frame;
    frame = new;
    put32(frame.data, sequence_number);
    put32(frame.data, get32(record, 4));
    append(frame.data, record);
    sequence_number++;
    return frame;
  endfunction

  // Accept count and bunch counters of the L1As of a case
  task automatic accepts_of(input string dir, output int total, ref logic [15:0] bunches [$]);
    int fd, index;
    logic [11:0] bunch;
    logic [3:0] command;
    string line;
    total = 0;
    fd = $fopen({dir, "/model.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/model.txt", dir);
    while ($fgets(line, fd) > 0) begin
      void'($sscanf(line, "%d %h %h", index, bunch, command));
      if (command[3]) begin
        total++;
        bunches.push_back({4'd0, bunch});
      end
    end
    $fclose(fd);
  endtask

  int expected_errors = 0;

  task automatic expect_errors(input int added, input string what);
    expected_errors += added;
    if (errors != expected_errors) begin
      $fatal(1, "readout_scoreboard_tb: FAIL %s: %0d errors, %0d expected", what, errors, expected_errors);
    end
    $display("%s: %s", what, added > 0 ? "caught" : "accepted");
  endtask

  initial begin
    int total;
    logic [15:0] bunches [$];
    bytes_t record;

    if (!$value$plusargs("exact_dir=%s", exact_dir) || !$value$plusargs("loose_dir=%s", loose_dir))
      $fatal(1, "+exact_dir and +loose_dir are needed");

    // Exact: the model's records in order pass, a changed byte does not
    exact_board.load(exact_dir, 1);
    foreach (exact_board.expected[i]) begin
      record = exact_board.expected[i];
      if (i == 2) record[40] ^= 8'h01;
      exact_board.take(datagram(record));
    end
    accepts_of(exact_dir, total, bunches);
    exact_board.finish(total, bunches);
    expect_errors(1, "one byte changed in record 2");

    // A gap in the sequence numbers, and one record missing at the end
    sequence_number++;
    exact_board.expected.push_back(exact_board.expected[0]);
    exact_board.take(datagram(exact_board.expected[0]));
    expect_errors(2, "sequence gap, with event 0 again");
    exact_board.expected.push_back(exact_board.expected[0]);
    exact_board.finish(total, bunches);
    expect_errors(1, "record missing");

    // Accounting: the model's own records with pauses and overflow pass
    sequence_number = 0;
    bunches.delete();
    loose_board.load(loose_dir, 0);
    foreach (loose_board.expected[i]) loose_board.take(datagram(loose_board.expected[i]));
    accepts_of(loose_dir, total, bunches);
    loose_board.finish(total, bunches);
    expect_errors(0, "model records with an overflow record");

    // An event twice, an overflow record that counts one accept too few, and
    // one that starts at the wrong accept
    loose_board.take(datagram(loose_board.expected[5]));
    expect_errors(1, "event sent twice");
    record = loose_board.expected[0];
    if (record[0] != 8'h02) $fatal(1, "the accounting case must begin with an overflow record");
    loose_board.overflow_count[0]--;
    loose_board.dropped_total--;
    loose_board.finish(total, bunches);
    expect_errors(1, "overflow count one short");
    loose_board.overflow_count[0]++;
    loose_board.overflow_first[0]++;
    loose_board.finish(total, bunches);
    expect_errors(1, "overflow record starting at the wrong accept");

    $display("readout_scoreboard_tb: PASS (%0d broken inputs caught)", expected_errors);
    $finish;
  end
endmodule
