// Compressor model: hash, head and chain tables, candidate walk and greedy coding
package kilim_tb_compressor_pkg;

  import kilim_tb_pkg::*;

  localparam int HASHES = 512;
  localparam int LAST_HASHED = TILE_BYTES - 3;

  class compressor_model_c;
    int head [HASHES];
    int chain [TILE_BYTES];

    // per tile, from the last call of code_tile
    token_t predicted[$];
    int probes;
    int counted;
    int redirects;
    string mismatch;

    function new();
      clear();
    endfunction

    // Reset clears the head table to position 0. The chain table is left unknown (-1),
    // and the walk never reads a link that was not written since reset.
    function void clear();
      foreach (head[i]) head[i] = 0;
      foreach (chain[i]) chain[i] = -1;
    endfunction

    static function int hash(tile_c tile, int p);
      bit [8:0] value;
      value = {tile.b[p], 1'b0} ^ {tile.b[p + 1][3:0], 5'b0} ^ {5'b0, tile.b[p + 1][7:4]}
            ^ {1'b0, tile.b[p + 2]};
      return int'(value);
    endfunction

    // leading equal bytes of c and p, up to limit and the tile end
    static function int common(tile_c tile, int c, int p, int limit);
      int m;
      m = 0;
      while (m < limit && p + m < TILE_BYTES && tile.b[c + m] == tile.b[p + m]) m++;
      return m;
    endfunction

    static function void insert(tile_c tile, int q, ref int head_table [HASHES],
                                ref int chain_table [TILE_BYTES]);
      int h;
      if (q > LAST_HASHED) return;
      h = hash(tile, q);
      chain_table[q] = head_table[h];
      head_table[h] = q;
    endfunction

    // Codes one rotated tile at the given depth and lane count without changing the
    // tables, and compares with the observed tokens (flush tokens removed) where check
    // is set. A copy whose distance is another candidate with the same best count is
    // accepted. probes counts chain reads, the failing one included; counted counts
    // the candidates beyond the head that were taken. redirects counts, at depth 1, the
    // most redirects that the tokens can cost: one where an extended copy starts, and one
    // where any copy ends unless it ends the tile, whose redirect every tile has.
    function bit code_tile(tile_c tile, int depth, int lanes, token_t observed[$], bit check);
      int head_table [HASHES];
      int chain_table [TILE_BYTES];
      int p;
      int k;
      int c;
      int next;
      int candidate;
      int m;
      int best_m;
      int best_c;
      int length;
      int ties[$];
      bit tie_ok;
      token_t token;
      token_t seen;
      bit ok;

      head_table = head;
      chain_table = chain;
      predicted.delete();
      probes = 0;
      counted = 0;
      redirects = 0;
      mismatch = "";
      ok = 1;
      k = 0;
      p = 0;
      while (p < TILE_BYTES) begin
        best_m = 0;
        best_c = -1;
        ties.delete();

        // candidate walk
        if (p <= LAST_HASHED) begin
          c = head_table[hash(tile, p)];
          candidate = 1;
          while (c >= 0 && c < p) begin
            m = common(tile, c, p, lanes);
            if (best_c < 0 || m > best_m) begin
              best_m = m;
              best_c = c;
              ties.delete();
              ties.push_back(p - c);
            end else if (m == best_m) begin
              ties.push_back(p - c);
            end
            if (m == lanes || candidate == depth) break;
            next = chain_table[c];
            probes++;
            if (next < 0) begin
              if (mismatch == "") mismatch = $sformatf("model read an unwritten link at %0d", c);
              ok = 0;
              break;
            end
            if (next >= c) break;
            counted++;
            c = next;
            candidate++;
          end
        end

        // token
        if (best_c >= 0 && best_m >= 3) begin
          length = (best_m == lanes) ? common(tile, best_c, p, MAX_COPY) : best_m;
          token = copy_token(length, p - best_c);
          if (best_m == lanes) redirects++;
          if (p + length < TILE_BYTES - 2) redirects++;
        end else begin
          length = 1;
          token = literal_token(tile.b[p]);
        end
        predicted.push_back(token);

        // compare
        if (check && ok) begin
          if (k >= observed.size()) begin
            mismatch = $sformatf("stream ends at byte %0d, expected %s", p, token_text(token));
            ok = 0;
          end else begin
            seen = observed[k];
            tie_ok = 0;
            if (seen.kind == COPY && token.kind == COPY && seen.length == token.length) begin
              foreach (ties[i]) if (ties[i] == int'(seen.distance)) tie_ok = 1;
            end
            if (seen != token && !tie_ok) begin
              mismatch = $sformatf("token %0d at byte %0d is %s, expected %s", k, p, token_text(seen),
                                   token_text(token));
              ok = 0;
            end
          end
          k++;
        end

        // insertion of every position the token covers
        for (int q = p; q < p + length; q++) insert(tile, q, head_table, chain_table);
        p += length;
      end
      if (check && ok && k != observed.size()) begin
        mismatch = $sformatf("%0d tokens after the tile's last byte", observed.size() - k);
        ok = 0;
      end
      return ok;
    endfunction

    // Tables after the tile: every position is inserted, whatever the tokens were
    function void commit(tile_c tile);
      for (int q = 0; q <= LAST_HASHED; q++) insert(tile, q, head, chain);
    endfunction
  endclass

endpackage
