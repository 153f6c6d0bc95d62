// Bench models: tiles, rotation, token coder and stream decoder
package kilim_tb_pkg;

  localparam int TILE_BYTES = 2048;
  localparam int TILE_SIDE = 128;
  localparam int MAX_COPY = 257;
  localparam int MAX_DISTANCE = 2048;

  typedef enum logic [1:0] {
    LITERAL = 2'd0,
    COPY = 2'd1,
    FLUSH = 2'd2
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic [7:0] value;
    logic [8:0] length;
    logic [11:0] distance;
  } token_t;

  function automatic token_t literal_token(int value);
    token_t token;
    token.kind = LITERAL;
    token.value = 8'(value);
    token.length = 9'd1;
    token.distance = 12'd0;
    return token;
  endfunction

  function automatic token_t copy_token(int length, int distance);
    token_t token;
    token.kind = COPY;
    token.value = 8'd0;
    token.length = 9'(length);
    token.distance = 12'(distance);
    return token;
  endfunction

  function automatic token_t flush_token();
    token_t token;
    token.kind = FLUSH;
    token.value = 8'd0;
    token.length = 9'd0;
    token.distance = 12'd0;
    return token;
  endfunction

  function automatic string token_text(token_t token);
    case (token.kind)
      LITERAL: return $sformatf("literal %02x", token.value);
      COPY: return $sformatf("copy %0d at %0d", token.length, token.distance);
      default: return "flush";
    endcase
  endfunction

  // xorshift32, so runs repeat whatever seeds the simulator uses
  class prng_c;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h2545_f491 : seed;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class tile_c;
    bit [7:0] b [TILE_BYTES];

    function new();
      foreach (b[i]) b[i] = 8'h00;
    endfunction

    function tile_c clone();
      tile_c copy;
      copy = new();
      copy.b = b;
      return copy;
    endfunction

    function bit pixel(int y, int x);
      bit [7:0] value;
      value = b[16 * y + x / 8];
      return value[7 - x % 8];
    endfunction

    function void set_pixel(int y, int x, bit v);
      b[16 * y + x / 8][7 - x % 8] = v;
    endfunction

    // index of the first differing byte, or -1
    function int first_difference(tile_c other);
      for (int i = 0; i < TILE_BYTES; i++) begin
        if (b[i] != other.b[i]) return i;
      end
      return -1;
    endfunction
  endclass

  // Clockwise rotation by quarter turns, out(y, x) from the table in the specification
  function automatic tile_c rotate(tile_c source, int rotation);
    tile_c result;
    bit v;
    result = new();
    for (int y = 0; y < TILE_SIDE; y++) begin
      for (int x = 0; x < TILE_SIDE; x++) begin
        case (rotation & 3)
          0: v = source.pixel(y, x);
          1: v = source.pixel(127 - x, y);
          2: v = source.pixel(127 - y, 127 - x);
          default: v = source.pixel(x, 127 - y);
        endcase
        result.set_pixel(y, x, v);
      end
    end
    return result;
  endfunction

  // One coded tile: its tokens, link words and the bytes the decoder must produce
  class stream_c;
    string name;
    token_t tokens[$];
    bit [15:0] words[$];
    tile_c bytes;
    bit malformed;
    bit junk_padding;

    function new(string name_in);
      name = name_in;
      bytes = new();
      malformed = 0;
      junk_padding = 0;
    endfunction
  endclass

  // Decoder semantics, malformed tokens included
  function automatic void expand(stream_c stream);
    int produced;
    int source;
    produced = 0;
    stream.malformed = 0;
    foreach (stream.tokens[i]) begin
      token_t token;
      token = stream.tokens[i];
      if (produced >= TILE_BYTES) break;
      case (token.kind)
        LITERAL: begin
          stream.bytes.b[produced] = token.value;
          produced++;
        end
        COPY: begin
          if (int'(token.distance) > produced) stream.malformed = 1;
          if (produced + int'(token.length) > TILE_BYTES) stream.malformed = 1;
          for (int k = 0; k < int'(token.length); k++) begin
            if (produced >= TILE_BYTES) break;
            source = produced - int'(token.distance);
            stream.bytes.b[produced] = (source < 0) ? 8'h00 : stream.bytes.b[source];
            produced++;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // Bit packer, most significant bit first
  class packer_c;
    bit [15:0] current;
    int filled;
    bit [15:0] words[$];

    function new();
      current = 0;
      filled = 0;
    endfunction

    function void put(int unsigned value, int width);
      for (int i = width - 1; i >= 0; i--) begin
        current[15 - filled] = value[i];
        filled++;
        if (filled == 16) begin
          words.push_back(current);
          current = 0;
          filled = 0;
        end
      end
    endfunction

    function void align(prng_c random, bit junk);
      if (filled == 0) return;
      while (filled < 16) begin
        current[15 - filled] = junk ? random.next() % 2 : 1'b0;
        filled++;
      end
      words.push_back(current);
      current = 0;
      filled = 0;
    endfunction
  endclass

  // Packs the tokens into words. The word after a flush and the tile's last word are
  // padded, with random bits where junk is set, since the decoder must ignore them.
  function automatic void pack(stream_c stream, prng_c random);
    packer_c packer;
    int produced;
    packer = new();
    produced = 0;
    expand(stream);
    foreach (stream.tokens[i]) begin
      token_t token;
      token = stream.tokens[i];
      case (token.kind)
        LITERAL: begin
          packer.put(0, 1);
          packer.put(token.value, 8);
          produced++;
        end
        COPY: begin
          packer.put(1, 1);
          packer.put(int'(token.length) - 3, 8);
          packer.put(int'(token.distance) - 1, 11);
          produced += int'(token.length);
        end
        default: begin
          packer.put(1, 1);
          packer.put(255, 8);
          packer.align(random, stream.junk_padding);
        end
      endcase
      if (produced >= TILE_BYTES) break;
    end
    packer.align(random, stream.junk_padding);
    stream.words = packer.words;
  endfunction

  // Rebuilds tiles from the output link words, one word at a time
  class stream_decoder_c;
    tile_c tile;
    int produced;
    token_t tokens[$];
    int flushes;
    int words_in_tile;
    string errors[$];

    typedef enum int {FLAG, LITERAL_BITS, LENGTH_BITS, DISTANCE_BITS} field_t;
    field_t field;
    int field_bits;
    int unsigned field_value;
    int length_code;

    function new();
      restart();
    endfunction

    function void restart();
      tile = new();
      produced = 0;
      tokens.delete();
      flushes = 0;
      words_in_tile = 0;
      field = FLAG;
      field_bits = 0;
      field_value = 0;
      errors.delete();
    endfunction

    function void apply_copy(int length, int distance);
      int source;
      if (distance > produced)
        errors.push_back($sformatf("copy at byte %0d reaches %0d bytes back, before the tile start",
                                   produced, distance));
      if (produced + length > TILE_BYTES)
        errors.push_back($sformatf("copy of %0d at byte %0d runs past the tile end", length, produced));
      for (int k = 0; k < length; k++) begin
        if (produced >= TILE_BYTES) break;
        source = produced - distance;
        tile.b[produced] = (source < 0) ? 8'h00 : tile.b[source];
        produced++;
      end
    endfunction

    // Returns 1 when this word completes a tile; the caller then reads tile and tokens
    // and calls restart.
    function bit push_word(bit [15:0] word);
      bit done;
      bit discard;
      done = 0;
      discard = 0;
      words_in_tile++;
      for (int i = 15; i >= 0; i--) begin
        if (done) begin
          if (word[i]) begin
            errors.push_back($sformatf("tile's last word %04x is not padded with zeros", word));
            break;
          end
          continue;
        end
        if (discard) break;
        field_value = (field_value << 1) | int'(word[i]);
        field_bits++;
        case (field)
          FLAG: begin
            field = word[i] ? LENGTH_BITS : LITERAL_BITS;
            field_bits = 0;
            field_value = 0;
          end
          LITERAL_BITS: begin
            if (field_bits == 8) begin
              tile.b[produced] = 8'(field_value);
              produced++;
              tokens.push_back(literal_token(field_value));
              field = FLAG;
              field_bits = 0;
              field_value = 0;
            end
          end
          LENGTH_BITS: begin
            if (field_bits == 8) begin
              if (field_value == 255) begin
                flushes++;
                discard = 1;
                field = FLAG;
              end else begin
                length_code = int'(field_value);
                field = DISTANCE_BITS;
              end
              field_bits = 0;
              field_value = 0;
            end
          end
          DISTANCE_BITS: begin
            if (field_bits == 11) begin
              tokens.push_back(copy_token(length_code + 3, int'(field_value) + 1));
              apply_copy(length_code + 3, int'(field_value) + 1);
              field = FLAG;
              field_bits = 0;
              field_value = 0;
            end
          end
        endcase
        if (produced >= TILE_BYTES) done = 1;
      end
      return done;
    endfunction
  endclass

  // Tile generators

  function automatic stream_c noise_stream(prng_c random, string name);
    stream_c stream;
    stream = new(name);
    for (int i = 0; i < TILE_BYTES; i++) stream.tokens.push_back(literal_token(random.next() % 256));
    pack(stream, random);
    return stream;
  endfunction

  // The bytes of a tile, each as a literal, so the decoder hands them on unchanged
  function automatic stream_c literal_stream(tile_c tile, prng_c random, string name);
    stream_c stream;
    stream = new(name);
    foreach (tile.b[i]) stream.tokens.push_back(literal_token(tile.b[i]));
    pack(stream, random);
    return stream;
  endfunction

  // One literal, then distance-1 copies of at most 257 bytes
  function automatic stream_c white_stream(prng_c random, int value, string name);
    stream_c stream;
    int remaining;
    int length;
    stream = new(name);
    stream.tokens.push_back(literal_token(value));
    remaining = TILE_BYTES - 1;
    while (remaining > 0) begin
      length = (remaining > MAX_COPY) ? MAX_COPY : remaining;
      if (remaining - length > 0 && remaining - length < 3) length = remaining - 3;
      stream.tokens.push_back(copy_token(length, 1));
      remaining -= length;
    end
    pack(stream, random);
    return stream;
  endfunction

  // Greedy coder of the bench: longest match over every distance, nearest first.
  // Where split is set, some matches are cut short so that more distances and lengths occur.
  function automatic void code_bytes(stream_c stream, tile_c tile, prng_c random, bit split,
                                     int flush_percent);
    int p;
    int best_length;
    int best_distance;
    int length;
    stream.tokens.delete();
    p = 0;
    while (p < TILE_BYTES) begin
      best_length = 0;
      best_distance = 0;
      for (int d = 1; d <= p && d <= MAX_DISTANCE; d++) begin
        length = 0;
        while (length < MAX_COPY && p + length < TILE_BYTES
               && tile.b[p + length - d] == tile.b[p + length]) length++;
        if (length > best_length) begin
          best_length = length;
          best_distance = d;
        end
        if (best_length == MAX_COPY) break;
      end
      if (best_length >= 3) begin
        if (split && best_length > 3 && random.chance(20)) best_length = random.range(3, best_length);
        stream.tokens.push_back(copy_token(best_length, best_distance));
        p += best_length;
      end else begin
        stream.tokens.push_back(literal_token(tile.b[p]));
        p++;
      end
      if (flush_percent > 0 && p < TILE_BYTES && random.chance(flush_percent))
        stream.tokens.push_back(flush_token());
    end
    pack(stream, random);
  endfunction

  function automatic stream_c coded_stream(tile_c tile, prng_c random, string name, bit split,
                                           int flush_percent);
    stream_c stream;
    stream = new(name);
    code_bytes(stream, tile, random, split, flush_percent);
    return stream;
  endfunction

  // Text-like tile: 8 x 8 pixel glyphs from a small set, so hashes repeat with varied matches
  function automatic tile_c glyph_tile(prng_c random, int glyphs);
    tile_c tile;
    bit [7:0] shape [16][8];
    int choice;
    tile = new();
    for (int g = 0; g < 16; g++) begin
      for (int r = 0; r < 8; r++) shape[g][r] = 8'(random.next());
    end
    for (int cell_row = 0; cell_row < 16; cell_row++) begin
      for (int cell_column = 0; cell_column < 16; cell_column++) begin
        choice = random.range(0, glyphs - 1);
        for (int r = 0; r < 8; r++) tile.b[16 * (8 * cell_row + r) + cell_column] = shape[choice][r];
      end
    end
    return tile;
  endfunction

  // Mostly blank tile with a few set pixels, so every misplaced pixel shows after rotation
  function automatic tile_c sparse_tile(prng_c random, int pixels);
    tile_c tile;
    tile = new();
    for (int i = 0; i < pixels; i++) tile.set_pixel(random.range(0, 127), random.range(0, 127), 1'b1);
    return tile;
  endfunction

  function automatic tile_c noise_tile(prng_c random);
    tile_c tile;
    tile = new();
    foreach (tile.b[i]) tile.b[i] = 8'(random.next());
    return tile;
  endfunction

  // Copies of length 3 reaching back to near the tile start, so that over three offsets
  // nearly every distance from 6 to 2,045 is used once
  function automatic stream_c sweep_stream(prng_c random, int offset, string name);
    stream_c stream;
    int produced;
    int distance;
    stream = new(name);
    produced = 0;
    while (produced < TILE_BYTES) begin
      if (produced < 8 || TILE_BYTES - produced < 3 || random.chance(25)) begin
        stream.tokens.push_back(literal_token(random.next() % 256));
        produced++;
      end else begin
        distance = produced - offset;
        stream.tokens.push_back(copy_token(3, distance));
        produced += 3;
      end
    end
    pack(stream, random);
    return stream;
  endfunction

  // Random token stream covering short and long, overlapping and far copies
  function automatic stream_c mixed_stream(prng_c random, string name, int flush_percent);
    stream_c stream;
    int produced;
    int length;
    int distance;
    int pick;
    stream = new(name);
    produced = 0;
    while (produced < TILE_BYTES) begin
      if (produced < 8 || TILE_BYTES - produced < 3 || random.chance(30)) begin
        stream.tokens.push_back(literal_token(random.next() % 256));
        produced++;
      end else begin
        pick = random.range(0, 9);
        case (pick)
          0, 1: distance = random.range(1, 4);
          2: distance = random.range(5, 33);
          3: distance = produced;
          4: distance = random.range(250, 260);
          default: distance = random.range(1, produced);
        endcase
        if (distance > produced) distance = produced;
        pick = random.range(0, 9);
        case (pick)
          0: length = MAX_COPY;
          1: length = random.range(3, MAX_COPY);
          2, 3: length = random.range(3, 5);
          default: length = random.range(3, 40);
        endcase
        if (length > TILE_BYTES - produced) length = TILE_BYTES - produced;
        if (TILE_BYTES - produced - length > 0 && TILE_BYTES - produced - length < 3) begin
          if (TILE_BYTES - produced <= MAX_COPY) length = TILE_BYTES - produced;
          else length = TILE_BYTES - produced - 3;
        end
        stream.tokens.push_back(copy_token(length, distance));
        produced += length;
      end
      if (flush_percent > 0 && produced < TILE_BYTES && random.chance(flush_percent))
        stream.tokens.push_back(flush_token());
    end
    pack(stream, random);
    return stream;
  endfunction

endpackage
