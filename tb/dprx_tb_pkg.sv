// Case file reader shared by the testbenches

package dprx_tb_pkg;

  localparam int MAX_PIPES = 4;

  typedef struct {
    int          cycle;
    logic [11:0] address;
    logic [31:0] data;
  } reg_write_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } reg_expect_t;

  typedef struct {
    int          cycle;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } reg_read_t;

  typedef struct {
    int    cycle;
    string kind;
    int    argument;
  } case_event_t;

  typedef struct {
    int pipe;
    int first;
    int last;
  } exempt_t;

  class dprx_case;
    string       folder;
    int          cycles;
    int          pix_period_ps;
    int          frames[MAX_PIPES];
    reg_write_t  writes[$];
    reg_expect_t expects[$];
    reg_read_t   reads[$];
    case_event_t events[$];
    exempt_t     exempts[$];

    function new(string name, string root);
      folder = {root, "/", name};
      cycles = -1;
      pix_period_ps = -1;
      foreach (frames[p]) frames[p] = -1;
    endfunction

    // Returns an empty string when the case reads cleanly, else the reason.
    function string load();
      int    fd;
      int    count;
      string line;
      string key;
      int    number;
      int    second;
      int    third;
      logic [31:0] address;
      logic [31:0] value;
      logic [31:0] mask;
      reg_write_t  write_item;
      reg_expect_t expect_item;
      reg_read_t   read_item;
      case_event_t event_item;
      exempt_t     exempt_item;
      string       word;

      fd = $fopen({folder, "/case.txt"}, "r");
      if (fd == 0) return {"cannot open ", folder, "/case.txt"};

      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        key = "";
        count = $sscanf(line, "%s", key);
        if (count < 1 || key.len() == 0 || key.getc(0) == "#") continue;

        case (key)
          "cycles": begin
            if ($sscanf(line, "%s %d", key, number) != 2) return {"bad line: ", line};
            cycles = number;
          end
          "pix_period_ps": begin
            if ($sscanf(line, "%s %d", key, number) != 2) return {"bad line: ", line};
            pix_period_ps = number;
          end
          "write": begin
            if ($sscanf(line, "%s %d %h %h", key, number, address, value) != 4) return {"bad line: ", line};
            write_item.cycle = number;
            write_item.address = address[11:0];
            write_item.data = value;
            insert_write(write_item);
          end
          "expect_reg": begin
            if ($sscanf(line, "%s %h %h", key, address, value) != 3) return {"bad line: ", line};
            expect_item.address = address[11:0];
            expect_item.value = value;
            expects.push_back(expect_item);
          end
          "read": begin
            if ($sscanf(line, "%s %d %h %h %h", key, number, address, value, mask) != 5) return {"bad line: ", line};
            read_item.cycle = number;
            read_item.address = address[11:0];
            read_item.value = value;
            read_item.mask = mask;
            reads.push_back(read_item);
          end
          "frames": begin
            if ($sscanf(line, "%s %d %d", key, number, second) != 3) return {"bad line: ", line};
            if (number < 0 || number >= MAX_PIPES) return {"bad pipe: ", line};
            frames[number] = second;
          end
          "event": begin
            word = "";
            count = $sscanf(line, "%s %d %s %d", key, number, word, second);
            if (count < 3) return {"bad line: ", line};
            event_item.cycle = number;
            event_item.kind = word;
            event_item.argument = (count == 4) ? second : 0;
            insert_event(event_item);
          end
          "exempt": begin
            if ($sscanf(line, "%s %d %d %d", key, number, second, third) != 4) return {"bad line: ", line};
            exempt_item.pipe = number;
            exempt_item.first = second;
            exempt_item.last = third;
            exempts.push_back(exempt_item);
          end
          default: ;
        endcase
      end
      $fclose(fd);

      if (cycles <= 0) return "case.txt gives no cycles";
      if (pix_period_ps <= 0) return "case.txt gives no pix_period_ps";
      return "";
    endfunction

    // Keep items of one cycle in file order
    function void insert_write(reg_write_t item);
      int at;
      at = writes.size();
      while (at > 0 && writes[at - 1].cycle > item.cycle) at--;
      writes.insert(at, item);
    endfunction

    function void insert_event(case_event_t item);
      int at;
      at = events.size();
      while (at > 0 && events[at - 1].cycle > item.cycle) at--;
      events.insert(at, item);
    endfunction

    function bit is_exempt(int pipe, int frame);
      foreach (exempts[i])
        if (exempts[i].pipe == pipe && frame >= exempts[i].first && frame <= exempts[i].last) return 1;
      return 0;
    endfunction
  endclass

  // Cases for two pipes sit in the case root itself, those for P pipes in its folder pP
  function automatic string pipe_case_root(string root, int pipes);
    if (pipes == 2) return root;
    return $sformatf("%s/p%0d", root, pipes);
  endfunction

  // Core-domain registers may hold an access while the core is in reset
  function automatic bit is_core_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == 12'h004 || word == 12'h010 || word == 12'h014) return 1;
    if (word[11:8] == 4'h1 && word[3:0] == 4'h8 && word[7:4] < 4'(MAX_PIPES)) return 1;
    return 0;
  endfunction

endpackage
