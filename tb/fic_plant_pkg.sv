package fic_plant_pkg;

  localparam int MACRO_LIMIT = 32;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;
  localparam int FAULT_WORD = 2;
  localparam int FAULT_COUPLING = 3;

  string macro_names [$];
  int    macro_words [$];

  // one fault per macro, by enrolment index
  // A coupling fault sets bit fault_bit of word fault_word to fault_value whenever a write moves the same bit
  // of word fault_aggressor to fault_rising from the other value.
  int    fault_kind [MACRO_LIMIT];
  int    fault_word [MACRO_LIMIT];
  int    fault_bit [MACRO_LIMIT];
  bit    fault_value [MACRO_LIMIT];
  int    fault_aggressor [MACRO_LIMIT];
  bit    fault_rising [MACRO_LIMIT];

  // Random start word by word. With +mem_fill_seed=N every model fills each of its words from N, its instance
  // name and the address, because Verilator's random reset gives every word of one array the same value.
  int          fill_count = 0;
  logic [63:0] name_hash [MACRO_LIMIT];

  // reset checks through the pins
  int unsigned enable_count [MACRO_LIMIT];
  bit          uncleared [MACRO_LIMIT][256];

  function automatic int enroll(string name, int words);
    macro_names.push_back(name);
    macro_words.push_back(words);
    return macro_names.size() - 1;
  endfunction

  function automatic void clear_faults();
    for (int i = 0; i < MACRO_LIMIT; i++)
      fault_kind[i] = FAULT_NONE;
  endfunction

  function automatic void plant_stuck(int index, int position, bit value);
    fault_kind[index] = FAULT_STUCK;
    fault_bit[index] = position;
    fault_value[index] = value;
  endfunction

  function automatic void plant_word(int index, int address, int position, bit value);
    fault_kind[index] = FAULT_WORD;
    fault_word[index] = address;
    fault_bit[index] = position;
    fault_value[index] = value;
  endfunction

  function automatic void plant_coupling(int index, int aggressor, bit rising, int victim, int position, bit value);
    fault_kind[index] = FAULT_COUPLING;
    fault_aggressor[index] = aggressor;
    fault_rising[index] = rising;
    fault_word[index] = victim;
    fault_bit[index] = position;
    fault_value[index] = value;
  endfunction

  function automatic logic [63:0] read_word(int index, int address, logic [63:0] word);
    if (fault_kind[index] == FAULT_STUCK || (fault_kind[index] == FAULT_WORD && address == fault_word[index]))
      word[fault_bit[index]] = fault_value[index];
    return word;
  endfunction

  function automatic bit disturbs(int index, int address, logic [63:0] old_word, logic [63:0] new_word);
    if (fault_kind[index] != FAULT_COUPLING || address != fault_aggressor[index])
      return 1'b0;
    return old_word[fault_bit[index]] != fault_rising[index] && new_word[fault_bit[index]] == fault_rising[index];
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic bit prepare_fill(int index);
    int unsigned seed;
    string       name;
    logic [63:0] hash;
    if (!$value$plusargs("mem_fill_seed=%d", seed))
      return 1'b0;
    name = macro_names[index];
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ {56'h0, name[i]}) * 64'h0000_0100_0000_01B3;
    name_hash[index] = mix(hash ^ mix(64'(seed)));
    fill_count++;
    return 1'b1;
  endfunction

  function automatic logic [63:0] fill_word(int index, int address);
    return mix(name_hash[index] ^ 64'(address));
  endfunction

  function automatic void note_enable(int index);
    enable_count[index]++;
  endfunction

  function automatic void note_write(int index, int address, logic [63:0] word);
    uncleared[index][address] = word != 0;
  endfunction

  // every word counts as uncleared until a zero is written to it
  function automatic void mark_uncleared();
    for (int i = 0; i < MACRO_LIMIT; i++)
      for (int address = 0; address < 256; address++)
        uncleared[i][address] = 1'b1;
  endfunction

  function automatic int uncleared_words(int index);
    int count;
    count = 0;
    for (int address = 0; address < macro_words[index]; address++)
      count += uncleared[index][address];
    return count;
  endfunction

  function automatic int first_uncleared(int index);
    for (int address = 0; address < macro_words[index]; address++)
      if (uncleared[index][address])
        return address;
    return -1;
  endfunction

endpackage
