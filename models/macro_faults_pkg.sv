// Fault setting and clock edge counts for the register file model
/* verilator lint_off DECLFILENAME */
package macro_faults;

  timeunit 1ns;
  timeprecision 1ps;

  // A testbench sets stuck_path to the end of one macro's hierarchical name
  // (e.g. "u_partition3.store.counter.macro") to make that instance write bit
  // stuck_bit as 1 on every write.
  string stuck_path = "";
  /* verilator lint_off UNUSEDSIGNAL */
  int stuck_bit = 0;
  /* verilator lint_on UNUSEDSIGNAL */

  // Rising edges of each instance's read and write clocks, by cleaned path
  int unsigned read_edges [string];
  int unsigned write_edges [string];

  // Netlists name instances with escapes, spaces, slashes or underscores in
  // place of dots, and give each flattened instance a u_ prefix. Names are
  // compared as dot-separated words, with the separate word u dropped.
  function automatic string clean_path(string path);
    string result;
    string word;
    result = "";
    word = "";
    for (int n = 0; n <= path.len(); n++) begin
      if (n < path.len() && (path[n] == "\\" || path[n] == " ")) begin
        continue;
      end
      if (n == path.len() || path[n] == "." || path[n] == "/" || path[n] == "_") begin
        if (word.len() > 0 && word != "u") begin
          result = (result.len() == 0) ? word : {result, ".", word};
        end
        word = "";
      end else begin
        word = {word, string'(path[n])};
      end
    end
    return result;
  endfunction

  // Whether a cleaned path ends with a cleaned name, at a dot or as a whole
  function automatic bit path_ends_with(string path, string name);
    int start;
    if (name.len() == 0 || name.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - name.len();
    if (path.substr(start, path.len() - 1) != name) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == ".";
  endfunction

  // Edges counted for the one instance whose path ends with name; -1 when none or several do
  function automatic longint edges_of(string name, bit write);
    string cleaned;
    int found;
    longint count;
    cleaned = clean_path(name);
    found = 0;
    count = -1;
    if (write) begin
      foreach (write_edges[path]) begin
        if (path_ends_with(path, cleaned)) begin
          found++;
          count = write_edges[path];
        end
      end
    end else begin
      foreach (read_edges[path]) begin
        if (path_ends_with(path, cleaned)) begin
          found++;
          count = read_edges[path];
        end
      end
    end
    return (found == 1) ? count : -1;
  endfunction

  // Cleaned path of the one instance whose path ends with name; empty when none or several do
  function automatic string path_of(string name);
    string cleaned;
    string found_path;
    int found;
    cleaned = clean_path(name);
    found = 0;
    found_path = "";
    foreach (read_edges[path]) begin
      if (path_ends_with(path, cleaned)) begin
        found++;
        found_path = path;
      end
    end
    return (found == 1) ? found_path : "";
  endfunction

  // Edges of all instances together
  function automatic longint all_edges();
    longint total;
    total = 0;
    foreach (read_edges[path]) begin
      total += read_edges[path];
    end
    foreach (write_edges[path]) begin
      total += write_edges[path];
    end
    return total;
  endfunction

endpackage
