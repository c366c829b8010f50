`timescale 1ns / 1ps

package sector_cache_tb_pkg;
  import reference_model_pkg::*;

  // One transfer on the decoder stream. Beats past the image's 512 words carry filler.
  class decoder_item;
    logic [15:0] tag;
    logic [1:0] status;
    sector_image image;
    int beats;
    int gap_before;
    int start_at;
    int first_cycle;
    int last_cycle;
    bit done;

    function new(logic [15:0] tag_value, logic [1:0] status_value, sector_image image_value, int beat_total);
      tag = tag_value;
      status = status_value;
      image = image_value;
      beats = beat_total;
      gap_before = 0;
      start_at = 0;
      first_cycle = -1;
      last_cycle = -1;
      done = 0;
    endfunction

    function logic [63:0] beat(int index);
      if (image != null && index < SECTOR_WORDS) begin
        return image.words[index];
      end
      return {mix32(index + 32'h1234), mix32(int'(tag) + index)};
    endfunction
  endclass

  class lookup_item;
    logic [15:0] tag;
    logic [3:0] id;
    int not_before;
    int accept_cycle;
    bit uncontended;
    bit answered;
    logic [1:0] status;
    int first_word_cycle;

    function new(logic [15:0] tag_value, logic [3:0] id_value, int earliest);
      tag = tag_value;
      id = id_value;
      not_before = earliest;
      accept_cycle = -1;
      uncontended = 0;
      answered = 0;
      status = 2'd0;
      first_word_cycle = -1;
    endfunction
  endclass

  // One formatter or hit transfer as seen at the port, for the throughput figures.
  class stream_span;
    int first_cycle;
    int last_cycle;

    function new();
      first_cycle = -1;
      last_cycle = -1;
    endfunction
  endclass

endpackage
