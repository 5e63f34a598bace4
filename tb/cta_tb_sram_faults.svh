// Planted faults of the SRAM models

// Included inside each model module, after its DEPTH, WIDTH and PORTS
// parameters. Port 0 is port A and port 1 port B.

  typedef enum int {COUPLE_NONE, COUPLE_RISE0, COUPLE_RISE1, COUPLE_RISE_INVERT, COUPLE_FALL0, COUPLE_FALL1,
                    COUPLE_FALL_INVERT} coupling_t;
  typedef enum int {DECODE_NONE, DECODE_ALSO, DECODE_INSTEAD, DECODE_OPEN, DECODE_OPEN_OR} decoder_t;

  // stuck cell, read through the ports in stuck_ports
  bit [1:0]          stuck_ports;
  int                stuck_address;
  int                stuck_bit;
  bit                stuck_value;

  // coupling fault of the array
  coupling_t         coupling;
  int                aggressor_word;
  int                aggressor_bit;
  int                victim_word;
  int                victim_bit;

  // decoder fault of each port
  decoder_t          decoder [2];
  int                decoded_address [2];
  int                decoded_other [2];
  int                previous_address [2];

  // words that one access changes, in the order of their nonblocking writes
  int                change_count [2];
  int                change_word [2][4];
  logic [WIDTH-1:0]  change_value [2][4];

  // Split text at a separator
  function automatic void split_text(input string text, input byte separator, ref string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != separator)
        continue;
      parts.push_back(i > start ? text.substr(start, i - 1) : "");
      start = i + 1;
    end
  endfunction

  // Find an instance name in a path, followed by a non-digit so that u_rep1 does not match u_rep10
  function automatic bit path_names(input string path, input string name);
    if (name.len() == 0)
      return 1'b0;
    for (int p = 0; p + name.len() <= path.len(); p++)
      if (path.substr(p, p + name.len() - 1) == name &&
          (p + name.len() == path.len() || path.getc(p + name.len()) < "0" || path.getc(p + name.len()) > "9"))
        return 1'b1;
    return 1'b0;
  endfunction

  // Find the entries of a plusarg list that name this instance
  // An entry is the instance name and its fields, separated by colons.
  function automatic void entries_here(input string plusarg, input string path, ref string found[$]);
    string list;
    string entries[$];
    string parts[$];
    found.delete();
    if (!$value$plusargs(plusarg, list))
      return;
    split_text(list, ",", entries);
    foreach (entries[e]) begin
      split_text(entries[e], ":", parts);
      if (path_names(path, parts[0]))
        found.push_back(entries[e]);
    end
  endfunction

  // Split an entry's fields, taking a port (a or b) that comes first apart
  function automatic void entry_fields(input string entry, output string port, ref string fields[$]);
    split_text(entry, ":", fields);
    void'(fields.pop_front());
    port = "";
    if (fields.size() > 0 && (fields[0] == "a" || fields[0] == "b"))
      port = fields.pop_front();
  endfunction

  // Read a word and a bit as WORD.BIT, modulo the depth and width
  function automatic bit cell_text(input string text, output int word, output int bit_index);
    string parts[$];
    split_text(text, ".", parts);
    if (parts.size() != 2)
      return 1'b0;
    word = parts[0].atoi() % DEPTH;
    bit_index = parts[1].atoi() % WIDTH;
    return 1'b1;
  endfunction

  function automatic bit [1:0] port_mask(input string port);
    if (port == "a")
      return 2'b01;
    if (port == "b")
      return 2'b10;
    return PORTS == 2 ? 2'b11 : 2'b01;
  endfunction

  // Plant the faults that the plusargs give this instance
  // +sram_fault=NAME[:PORT],...      a stuck cell, read by one port or by all
  // +sram_coupling=NAME:KIND:A:V,... a transition of cell A forces or inverts cell V
  // +sram_decoder=NAME[:PORT]:KIND:X:Y,...  port's access to word X also or instead reaches Y
  task automatic plant_faults(input string path);
    string found[$];
    string port;
    string fields[$];
    string stuck_form;
    string decoder_form;
    string transition;
    string access_name;
    string effect;
    int    number;
    stuck_ports = 2'b00;
    stuck_address = 165 % DEPTH;
    stuck_bit = 37 % WIDTH;
    stuck_value = 1'b1;
    coupling = COUPLE_NONE;
    decoder = '{DECODE_NONE, DECODE_NONE};
    previous_address = '{-1, -1};
    stuck_form = "NAME";
    decoder_form = "NAME:KIND:WORD:OTHER";
    if (PORTS == 2) begin
      stuck_form = "NAME, NAME:a or NAME:b";
      decoder_form = "NAME:a:KIND:WORD:OTHER or NAME:b:KIND:WORD:OTHER";
    end

    // Stuck cell
    entries_here("sram_fault=%s", path, found);
    foreach (found[e]) begin
      entry_fields(found[e], port, fields);
      if (fields.size() != 0 || (port != "" && PORTS == 1))
        $display("%s: +sram_fault entry %s is not %s", path, found[e], stuck_form);
      else
        stuck_ports |= port_mask(port);
    end
    if ($value$plusargs("sram_fault_address=%d", number))
      stuck_address = number % DEPTH;
    if ($value$plusargs("sram_fault_bit=%d", number))
      stuck_bit = number % WIDTH;
    if ($value$plusargs("sram_fault_value=%d", number))
      stuck_value = number[0];
    if (stuck_ports == 2'b11 || (PORTS == 1 && stuck_ports != 2'b00))
      $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_address, stuck_value);
    else if (stuck_ports != 2'b00)
      $display("%s: bit %0d of word %0d reads %0d on port %s only", path, stuck_bit, stuck_address, stuck_value,
               stuck_ports[0] ? "A" : "B");

    // Coupling fault of the array, which every port sees
    entries_here("sram_coupling=%s", path, found);
    foreach (found[e]) begin
      entry_fields(found[e], port, fields);
      coupling = COUPLE_NONE;
      if (port == "" && fields.size() == 3 && cell_text(fields[1], aggressor_word, aggressor_bit) &&
          cell_text(fields[2], victim_word, victim_bit)) begin
        case (fields[0])
          "rise0": coupling = COUPLE_RISE0;
          "rise1": coupling = COUPLE_RISE1;
          "rise_invert": coupling = COUPLE_RISE_INVERT;
          "fall0": coupling = COUPLE_FALL0;
          "fall1": coupling = COUPLE_FALL1;
          "fall_invert": coupling = COUPLE_FALL_INVERT;
          default: coupling = COUPLE_NONE;
        endcase
      end
      transition = "falling";
      if (coupling inside {COUPLE_RISE0, COUPLE_RISE1, COUPLE_RISE_INVERT})
        transition = "rising";
      effect = $sformatf("sets bit %0d of word %0d to 0", victim_bit, victim_word);
      if (coupling inside {COUPLE_RISE1, COUPLE_FALL1})
        effect = $sformatf("sets bit %0d of word %0d to 1", victim_bit, victim_word);
      else if (coupling inside {COUPLE_RISE_INVERT, COUPLE_FALL_INVERT})
        effect = $sformatf("inverts bit %0d of word %0d", victim_bit, victim_word);
      if (coupling == COUPLE_NONE)
        $display("%s: +sram_coupling entry %s is not NAME:KIND:WORD.BIT:WORD.BIT with KIND rise0, rise1, rise_invert, fall0, fall1 or fall_invert",
                 path, found[e]);
      else
        $display("%s: a %s transition of bit %0d of word %0d %s", path, transition, aggressor_bit, aggressor_word,
                 effect);
    end

    // Decoder fault of one port
    entries_here("sram_decoder=%s", path, found);
    foreach (found[e]) begin
      entry_fields(found[e], port, fields);
      number = port == "b" ? 1 : 0;
      decoder[number] = DECODE_NONE;
      if ((PORTS == 2) == (port != "") && fields.size() == 3) begin
        decoded_address[number] = fields[1].atoi() % DEPTH;
        decoded_other[number] = fields[2].atoi() % DEPTH;
        case (fields[0])
          "also": decoder[number] = DECODE_ALSO;
          "instead": decoder[number] = DECODE_INSTEAD;
          "open": decoder[number] = DECODE_OPEN;
          "open_or": decoder[number] = DECODE_OPEN_OR;
          default: decoder[number] = DECODE_NONE;
        endcase
      end
      access_name = "an access";
      if (PORTS == 2)
        access_name = number == 0 ? "port A's access" : "port B's access";
      effect = $sformatf("right after one to word %0d also reaches it", decoded_other[number]);
      if (decoder[number] == DECODE_ALSO)
        effect = $sformatf("also reaches word %0d", decoded_other[number]);
      else if (decoder[number] == DECODE_INSTEAD)
        effect = $sformatf("reaches word %0d instead", decoded_other[number]);
      else if (decoder[number] == DECODE_OPEN_OR)
        effect = $sformatf("right after one to word %0d also reaches it, reading the OR of both", decoded_other[number]);
      if (decoder[number] == DECODE_NONE)
        $display("%s: +sram_decoder entry %s is not %s with KIND also, instead, open or open_or", path, found[e],
                 decoder_form);
      else
        $display("%s: %s to word %0d %s", path, access_name, decoded_address[number], effect);
    end
  endtask

  // Value that a word will hold after the writes of this access so far
  function automatic logic [WIDTH-1:0] pending_word(input int port, input int word);
    logic [WIDTH-1:0] value;
    value = memory[word];
    for (int c = 0; c < change_count[port]; c++)
      if (change_word[port][c] == word)
        value = change_value[port][c];
    return value;
  endfunction

  // Queue a word write, and the write of the victim that it couples to
  function automatic void queue_write(input int port, input int word, input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] victim;
    bit               rising;
    bit               falling;
    old = pending_word(port, word);
    change_word[port][change_count[port]] = word;
    change_value[port][change_count[port]] = value;
    change_count[port]++;
    if (coupling == COUPLE_NONE || word != aggressor_word)
      return;
    rising = old[aggressor_bit] === 1'b0 && value[aggressor_bit] === 1'b1;
    falling = old[aggressor_bit] === 1'b1 && value[aggressor_bit] === 1'b0;
    if (!(rising && coupling inside {COUPLE_RISE0, COUPLE_RISE1, COUPLE_RISE_INVERT}) &&
        !(falling && coupling inside {COUPLE_FALL0, COUPLE_FALL1, COUPLE_FALL_INVERT}))
      return;
    victim = pending_word(port, victim_word);
    case (coupling)
      COUPLE_RISE0, COUPLE_FALL0: victim[victim_bit] = 1'b0;
      COUPLE_RISE1, COUPLE_FALL1: victim[victim_bit] = 1'b1;
      default: victim[victim_bit] = ~victim[victim_bit];
    endcase
    change_word[port][change_count[port]] = victim_word;
    change_value[port][change_count[port]] = victim;
    change_count[port]++;
  endfunction

  // Perform one access of a port, returning the read word
  // Writes are only queued in change_word and change_value, and the model
  // applies them with nonblocking assignments. Two words that one access
  // reaches read as their AND, or as their OR for open_or.
  function automatic logic [WIDTH-1:0] access(input int port, input bit write, input int address,
                                              input logic [WIDTH-1:0] data, input logic [WIDTH-1:0] mask);
    int               first;
    int               second;
    logic [WIDTH-1:0] word;
    first = address;
    second = -1;
    if (decoder[port] != DECODE_NONE && address == decoded_address[port]) begin
      if (decoder[port] == DECODE_INSTEAD)
        first = decoded_other[port];
      else if (decoder[port] == DECODE_ALSO || previous_address[port] == decoded_other[port])
        second = decoded_other[port];
    end
    previous_address[port] = address;
    change_count[port] = 0;
    if (write) begin
      queue_write(port, first, (memory[first] & ~mask) | (data & mask));
      if (second >= 0)
        queue_write(port, second, (pending_word(port, second) & ~mask) | (data & mask));
    end
    word = pending_word(port, first);
    if (second >= 0 && decoder[port] == DECODE_OPEN_OR)
      word |= pending_word(port, second);
    else if (second >= 0)
      word &= pending_word(port, second);
    if (stuck_ports[port] && address == stuck_address)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction
