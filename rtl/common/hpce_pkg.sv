package hpce_pkg;

  // frame and code
  localparam int FRAME_SIZE = 512;
  localparam int WORDS = 256;
  localparam int BANKS = 4;
  localparam int CHUNK_BITS = 128;
  localparam int INFO_COLUMNS = 493;
  localparam int BCH_BITS = 18;
  localparam int PARITY_BITS = 19;
  localparam int CORNER_SIZE = 19;
  localparam logic [18:0] BCH_GENERATOR = 19'h495C9;

  // streams
  localparam int BEAT_BITS = 256;
  localparam int PAYLOAD_BEATS = 474;
  localparam int LINE_BEATS = 511;

  // partition timing
  localparam int DRAIN_LATENCY = 8;
  localparam int PASS_CYCLES = 512;

  // polynomials are held with bit n as the coefficient of x^n
  function automatic logic [BCH_BITS-1:0] poly_times_x(logic [BCH_BITS-1:0] a);
    logic [BCH_BITS-1:0] product;
    product = {a[BCH_BITS-2:0], 1'b0};
    if (a[BCH_BITS-1]) begin
      product = product ^ BCH_GENERATOR[BCH_BITS-1:0];
    end
    return product;
  endfunction

  // division by x works because the generator has a constant term
  function automatic logic [BCH_BITS-1:0] poly_divide_x(logic [BCH_BITS-1:0] a);
    logic [BCH_BITS-1:0] quotient;
    quotient = {1'b0, a[BCH_BITS-1:1]};
    if (a[0]) begin
      quotient = quotient ^ BCH_GENERATOR[BCH_BITS:1];
    end
    return quotient;
  endfunction

  function automatic logic [BCH_BITS-1:0] poly_xpow(int exponent);
    logic [BCH_BITS-1:0] power;
    power = 1;
    if (exponent >= 0) begin
      for (int n = 0; n < exponent; n++) begin
        power = poly_times_x(power);
      end
    end else begin
      for (int n = 0; n < -exponent; n++) begin
        power = poly_divide_x(power);
      end
    end
    return power;
  endfunction

  // column 493+k of a row holds the coefficient of x^(17-k)
  function automatic logic [BCH_BITS-1:0] poly_to_columns(logic [BCH_BITS-1:0] a);
    return {<<{a}};
  endfunction

  // parity vector of a single information column, overall bit included
  function automatic logic [PARITY_BITS-1:0] column_vector(logic [BCH_BITS-1:0] a);
    logic [BCH_BITS-1:0] columns;
    columns = poly_to_columns(a);
    return {~(^columns), columns};
  endfunction

  function automatic logic [PARITY_BITS-1:0] column_parity(int column);
    logic [PARITY_BITS-1:0] vector;
    vector = '0;
    if (column < INFO_COLUMNS) begin
      vector = column_vector(poly_xpow(FRAME_SIZE - 2 - column));
    end
    return vector;
  endfunction

  // x^(127-i) mod g, the weight of bit i in the chunk network
  function automatic logic [BCH_BITS-1:0] chunk_weight(int bit_index);
    return poly_xpow(CHUNK_BITS - 1 - bit_index);
  endfunction

  // column n of the matrix that moves a chunk remainder to block column j
  function automatic logic [BCH_BITS-1:0] block_column_weight(int block_column, int n);
    return poly_xpow(n + 3 * CHUNK_BITS - 1 - CHUNK_BITS * block_column);
  endfunction

  // the same networks as masks, so that each output bit is the parity of its input under one mask
  typedef logic [BCH_BITS-1:0][CHUNK_BITS-1:0] chunk_network_t;
  typedef logic [BCH_BITS-1:0][BCH_BITS-1:0] block_network_t;

  function automatic chunk_network_t chunk_network();
    chunk_network_t network;
    logic [BCH_BITS-1:0] weight;
    for (int i = 0; i < CHUNK_BITS; i++) begin
      weight = chunk_weight(i);
      for (int n = 0; n < BCH_BITS; n++) begin
        network[n][i] = weight[n];
      end
    end
    return network;
  endfunction

  function automatic block_network_t block_network(int block_column);
    block_network_t network;
    logic [BCH_BITS-1:0] weight;
    for (int n = 0; n < BCH_BITS; n++) begin
      weight = block_column_weight(block_column, n);
      for (int m = 0; m < BCH_BITS; m++) begin
        network[m][n] = weight[m];
      end
    end
    return network;
  endfunction

  // remainder bits whose column in that matrix has odd weight
  function automatic logic [BCH_BITS-1:0] block_column_parity(int block_column);
    logic [BCH_BITS-1:0] mask;
    for (int n = 0; n < BCH_BITS; n++) begin
      mask[n] = ^block_column_weight(block_column, n);
    end
    return mask;
  endfunction

  // column polynomial of the first information column of each block
  localparam logic [BCH_BITS-1:0] BLOCK_START [4] = '{
    poly_xpow(FRAME_SIZE - 2),
    poly_xpow(FRAME_SIZE - 2 - CHUNK_BITS),
    poly_xpow(FRAME_SIZE - 2 - 2 * CHUNK_BITS),
    poly_xpow(FRAME_SIZE - 2 - 3 * CHUNK_BITS)
  };

endpackage
