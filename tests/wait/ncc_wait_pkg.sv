// Expected normalizer scores and the counts of the wait test's watchers

package ncc_wait_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Each expected score is {refined, tag[12:0], score[15:0]}, in the order
  // in which the scores leave the normalizer
  logic [29:0] expected[$];

  // Normalizer scores and top-4 offers compared
  int scores_compared = 0;
  int offers_compared = 0;

  // Coarse unloads and their waits for the integral build
  int coarse_unloads = 0;
  int waited = 0;
  int longest_wait = 0;
  longint total_wait = 0;
  longint least_slack = -1;

  // How the first coarse unload after each build start went
  string first_unload[$];

  // Reads comment lines, a count, then one score a line
  function automatic bit load(input string path);
    int fd;
    int count;
    bit counted;
    string line;
    logic [31:0] value;

    expected.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    counted = 0;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      if (!counted) begin
        count = int'(value);
        counted = 1;
      end else
        expected.push_back(value[29:0]);
    end
    $fclose(fd);
    return counted && count == expected.size();
  endfunction

endpackage
