// Output rules and their record for the four-state reset benches
package reset_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Rules
  //   KNOWN      0 or 1 in every bit, never X or Z
  //   IDLE_ZERO  known, and 0 outside register accesses (no traffic is driven)
  //   ZERO       exactly 0
  //   QUALIFIED  0 while its valid or acknowledge is low, known while it is high
  //   FREE       not judged, only recorded
  typedef enum {KNOWN, IDLE_ZERO, ZERO, QUALIFIED, FREE} rule_t;

  typedef struct {
    string kind;
    rule_t rule;
    int width;
    int from_cycle;
    int last_unknown;
    bit unknown_before;
    int samples;
    int bad_samples;
    int first_bad;
    string first_bad_value;
  } record_t;

  record_t records [string];
  string order [$];
  int errors = 0;
  // cycle in which rst_n asserted; figures are given relative to it
  int reset_cycle = 0;

  int last_sample = 0;

  // Cycle relative to the reset, as A+n
  function automatic string relative(int cycle);
    int offset;
    offset = cycle - reset_cycle;
    return (offset < 0) ? $sformatf("A-%0d", -offset) : $sformatf("A+%0d", offset);
  endfunction

  // Text padded to a column
  function automatic string column(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic string rule_name(rule_t rule);
    case (rule)
      KNOWN: return "known";
      IDLE_ZERO: return "known, 0 when idle";
      ZERO: return "0";
      QUALIFIED: return "0 if valid low, else known";
      default: return "not judged";
    endcase
  endfunction

  // Rules start to hold when the bench sets from_cycle
  function automatic void declare(string name, string kind, int width, rule_t rule);
    record_t record;
    record.kind = kind;
    record.rule = rule;
    record.width = width;
    record.from_cycle = 32'h7FFF_FFFF;
    record.last_unknown = -1;
    record.unknown_before = 1'b0;
    record.samples = 0;
    record.bad_samples = 0;
    record.first_bad = -1;
    record.first_bad_value = "";
    records[name] = record;
    order.push_back(name);
  endfunction

  // One sample of one output; qualifier is its valid for QUALIFIED, and for
  // IDLE_ZERO whether a register access is open
  function automatic void sample(string name, int cycle, logic [383:0] value, logic qualifier);
    bit bad;
    record_t record;
    if (!records.exists(name)) begin
      $display("ERROR output %s sampled but never declared", name);
      errors++;
      return;
    end
    record = records[name];
    record.samples++;
    last_sample = cycle;
    if ($isunknown(value)) begin
      record.last_unknown = cycle;
      if (cycle < record.from_cycle) begin
        record.unknown_before = 1'b1;
      end
    end
    bad = 1'b0;
    if (cycle >= record.from_cycle) begin
      case (record.rule)
        KNOWN: bad = $isunknown(value);
        IDLE_ZERO: bad = $isunknown(value) || (qualifier !== 1'b1 && value !== '0);
        ZERO: bad = value !== '0;
        QUALIFIED: bad = (qualifier === 1'b1) ? $isunknown(value) : (value !== '0);
        default: bad = 1'b0;
      endcase
    end
    if (bad) begin
      if (record.bad_samples == 0) begin
        record.first_bad = cycle;
        record.first_bad_value = $sformatf("%0h", value & ((384'b1 << record.width) - 384'b1));
        $display("ERROR cycle %s: %s is %s, rule '%s' from cycle %s", relative(cycle), name, record.first_bad_value,
                 rule_name(record.rule), relative(record.from_cycle));
      end
      record.bad_samples++;
      errors++;
    end
    records[name] = record;
  endfunction

  function automatic void report(string block);
    record_t record;
    string known_from;
    string result;
    $display("%s: outputs after rst_n asserted in cycle A", block);
    $display("  %s%s%s%s%s%s", column("output", 22), column("kind", 9), column("bits", 6), column("rule", 28),
             column("from", 8), column("known from", 12), "result");
    foreach (order[n]) begin
      record = records[order[n]];
      if (record.last_unknown < 0) begin
        known_from = "always";
      end else if (record.last_unknown >= last_sample) begin
        known_from = "never";
      end else begin
        known_from = relative(record.last_unknown + 1);
      end
      if (record.samples == 0) begin
        result = "FAIL (never sampled)";
        errors++;
      end else if (record.bad_samples == 0) begin
        result = "ok";
      end else begin
        result = $sformatf("FAIL (%0d samples, first in %s: %s)", record.bad_samples, relative(record.first_bad),
                           record.first_bad_value);
      end
      $display("  %s%s%s%s%s%s%s", column(order[n], 22), column(record.kind, 9), column($sformatf("%0d", record.width), 6),
               column(rule_name(record.rule), 28), column(relative(record.from_cycle), 8), column(known_from, 12), result);
    end
  endfunction

  // Judged outputs that were unknown before their rule held. None would mean that the
  // simulation did not start from X, and the rules above would prove nothing.
  function automatic int unknown_at_start(output int judged);
    int count;
    count = 0;
    judged = 0;
    foreach (order[n]) begin
      if (records[order[n]].rule != FREE) begin
        judged++;
        count += records[order[n]].unknown_before;
      end
    end
    return count;
  endfunction

endpackage
