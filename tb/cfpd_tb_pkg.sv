`timescale 1ns/1ps

// Register map and test cases of the coherence engine testbench
package cfpd_tb_pkg;

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] COMPONENTS = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] LAGS = 8'h03;
  localparam logic [7:0] COEFFICIENT = 8'h40;
  localparam int COEFFICIENT_WORDS = 48;

  // STATUS bits
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_MARKER_ERROR = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_REFUSED = 32'h4;

  // Response codes
  localparam logic [1:0] CODE_DONE = 2'd0;
  localparam logic [1:0] CODE_REFUSED = 2'd1;
  localparam logic [1:0] CODE_IN_RESET = 2'd2;

  localparam int TILE_BEATS = 1024;
  localparam int TILE_PIXELS = 4;
  localparam int MAX_LAG = 6;

  // One hex word a line, as the reference model writes them
  function automatic bit read_words(input string path, output logic [63:0] words[$]);
    int file;
    string line;
    logic [63:0] word;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  class bench_case;
    string name;
    string folder;
    string problem;
    int components;
    logic [31:0] coefficient[COEFFICIENT_WORDS];
    logic [49:0] beats[$];
    logic [31:0] expected[$];

    function new(string name, string cases);
      this.name = name;
      folder = {cases, name, "/"};
    endfunction

    function bit load();
      logic [63:0] words[$];
      int beat_count;
      int output_count;

      if (!read_words({folder, "count.hex"}, words) || words.size() != 2) begin
        problem = {folder, "count.hex is missing or not two lines"};
        return 1'b0;
      end
      beat_count = int'(words[0]);
      output_count = int'(words[1]);

      if (!read_words({folder, "config.hex"}, words) || words.size() != 1 + COEFFICIENT_WORDS) begin
        problem = {folder, "config.hex is missing or not 49 lines"};
        return 1'b0;
      end
      components = int'(words[0]);
      for (int index = 0; index < COEFFICIENT_WORDS; index++) begin
        coefficient[index] = words[index + 1][31:0];
      end

      if (!read_words({folder, "beats.hex"}, words) || words.size() != beat_count) begin
        problem = $sformatf("%sbeats.hex is missing or does not hold %0d beats", folder, beat_count);
        return 1'b0;
      end
      beats.delete();
      foreach (words[index]) begin
        beats.push_back(words[index][49:0]);
      end

      if (!read_words({folder, "expected.hex"}, words) || words.size() != output_count) begin
        problem = $sformatf("%sexpected.hex is missing or does not hold %0d outputs", folder, output_count);
        return 1'b0;
      end
      expected.delete();
      foreach (words[index]) begin
        expected.push_back(words[index][31:0]);
      end

      return 1'b1;
    endfunction

    // Outputs of the same beats with another configuration, from another file
    function bit load_expected(string path);
      logic [63:0] words[$];

      if (!read_words(path, words) || words.size() != expected.size()) begin
        problem = $sformatf("%s is missing or does not hold the %0d outputs of %s", path, expected.size(), name);
        return 1'b0;
      end
      foreach (words[index]) begin
        expected[index] = words[index][31:0];
      end
      return 1'b1;
    endfunction
  endclass

endpackage
