package scan_check_pkg;

  localparam int MAX_CHANNELS = 72;

  typedef struct {
    int channels;
    int first;
    int longest;
    int length [MAX_CHANNELS];
    bit inverted [MAX_CHANNELS];
  } chain_table_t;

  // one line a chain: channel, flops, and 1 where scan_out gives the complement of scan_in
  function automatic chain_table_t read_chains(string path);
    chain_table_t result;
    int file;
    int channel;
    int length;
    int inverted;
    result.channels = 0;
    result.first = MAX_CHANNELS;
    result.longest = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain file %s", path);
    end
    while ($fscanf(file, "%d %d %d", channel, length, inverted) == 3) begin
      if (channel < 0 || channel >= MAX_CHANNELS || length < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, channel, length, inverted);
      end
      result.length[channel] = length;
      result.inverted[channel] = inverted[0];
      result.channels++;
      if (channel < result.first) begin
        result.first = channel;
      end
      if (length > result.longest) begin
        result.longest = length;
      end
    end
    $fclose(file);
    if (result.channels == 0) begin
      $fatal(1, "no chains in %s", path);
    end
    return result;
  endfunction

  function automatic int unsigned scramble(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // bits of a channel's own pseudo-random sequence, then all zeros, all ones and the channel's sequence
  // again, each as long as the longest chain
  function automatic logic stream_bit(int seed, int channel, int cycle, int segment);
    int unsigned value;
    case (cycle / segment)
      1: return 1'b0;
      2: return 1'b1;
      default: begin
        value = scramble(scramble(scramble(seed) + channel) + cycle);
        return value[0];
      end
    endcase
  endfunction

endpackage
