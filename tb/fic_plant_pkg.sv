package fic_plant_pkg;

  string macro_names [$];
  int    macro_words [$];
  int    stuck_macro = -1;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  function automatic int enroll(string name, int words);
    macro_names.push_back(name);
    macro_words.push_back(words);
    return macro_names.size() - 1;
  endfunction

  function automatic logic [63:0] read_word(int index, logic [63:0] word);
    if (index == stuck_macro)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

endpackage
