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

endpackage
