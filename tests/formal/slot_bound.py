#!/usr/bin/env python3
# usage: tests/formal/slot_bound.py [--reserve N]
# --reserve N sets the admission reserve to N and searches for a trace that takes slot 15
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--reserve', type=int)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.chdir(root)
design = json.load(open('design.json'))
name = 'slot_bound' if args.reserve is None else 'slot_bound_reserve_%d' % args.reserve
work = os.path.realpath(os.path.join(os.environ.get('BUILD_DIR', 'build/formal'), name))
os.makedirs(os.path.join(work, 'rtl'), exist_ok=True)


def replace(text, old, new, where):
    if old not in text:
        sys.exit('slot bound: FAIL, %s no longer holds %r' % (where, old.strip()))
    return text.replace(old, new, 1)


# registers behind a clock gate load when its enable is high at the edge, which the solver
# takes as a register enable; the design's own assertions are left out
def register_enables(file_name, text):
    gates = re.findall(r'l1d_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),'
                       r'\s*\.test_enable\s*\((.*?)\),\s*\.gated_clk\s*\((\w+)\)\s*\);', text, re.S)
    for enable, test_enable, gated_clk in gates:
        if file_name == 'l1d_gated_register.sv':
            text = replace(text, 'always_ff @(posedge gated_clk) q <= d;',
                           'always_ff @(posedge clk) if (enable || test_enable) q <= d;', file_name)
        else:
            text = replace(text, 'always_ff @(posedge %s) begin' % gated_clk,
                           'always_ff @(posedge clk) if ((%s) || (%s)) begin' % (enable, test_enable), file_name)
    if file_name == 'l1d_clock_gate.sv':
        text = re.sub(r'ICGx1_ASAP7_75t_L gate \(.*?\);', 'assign gated_clk = clk;', text, flags=re.S)
    text = re.sub(r'assert property \([^;]*\);', '', text)
    return re.sub(r'assert \([^;]*\);', ';', text)


sources = {}
for path in design['files']:
    file_name = os.path.basename(path)
    sources[file_name] = register_enables(file_name, open(path).read())

# state that the invariants read, brought to the lookup pipe
skid = 'l1d_skid_buffer.sv'
sources[skid] = replace(sources[skid], '  output logic         tx_store_waiting\n);',
                        '  output logic         tx_store_waiting,\n  output logic         formal_hold,\n'
                        '  output logic         formal_present,\n  output logic         formal_pending\n);', skid)
sources[skid] = replace(sources[skid], '  assign head_valid = hold_valid_q || input_present;\n',
                        '  assign head_valid = hold_valid_q || input_present;\n  assign formal_hold = hold_valid_q;\n'
                        '  assign formal_present = input_present;\n  assign formal_pending = input_pending_q;\n', skid)

queue = 'l1d_replay_queue.sv'
sources[queue] = replace(sources[queue], '  output logic                  tx_store_waiting\n);',
                         '  output logic                  tx_store_waiting,\n'
                         '  output logic [SLOTS-1:0][1:0] formal_slot_state,\n'
                         '  output logic [SLOTS-1:0]      formal_onehot\n);', queue)
sources[queue] = replace(sources[queue], '  assign candidate_valid = candidate_valid_q;\n',
                         '  assign candidate_valid = candidate_valid_q;\n  assign formal_slot_state = slot_state_q;\n'
                         '  assign formal_onehot = candidate_onehot_q;\n', queue)

pipe = 'l1d_lookup_pipe.sv'
text = sources[pipe]
text = replace(text, '  output logic                               ready_next,\n',
               '  output logic                               ready_next,\n'
               '  input  logic                               formal_ready,\n', pipe)
text = replace(text, '    .tx_store_waiting(skid_tx_store)\n  );',
               '    .tx_store_waiting(skid_tx_store),\n    .formal_hold     (formal_hold),\n'
               '    .formal_present  (formal_present),\n    .formal_pending  (formal_pending)\n  );', pipe)
start = text.index('  ) u_replay_queue (')
end = text.index('\n  );', start)
text = text[:end] + ',\n    .formal_slot_state    (formal_slot_state),\n    .formal_onehot        (formal_onehot)' + text[end:]
text = replace(text, '  logic         take_head;\n',
               '  logic         take_head;\n  logic         formal_hold;\n  logic         formal_present;\n'
               '  logic         formal_pending;\n  logic [15:0][1:0] formal_slot_state;\n'
               '  logic [15:0]  formal_onehot;\n', pipe)
if args.reserve is not None:
    text = replace(text, 'localparam int QUEUE_RESERVE = 6;', 'localparam int QUEUE_RESERVE = %d;' % args.reserve, pipe)

# slot 15 free, and what makes it inductive: the taken slots and every new request that S3, S2,
# the skid buffer, the input register and the ready flop may still bring in are at most 15
invariants = '''
      assert (16 - int'(queue_free_count) + formal_new <= 15);
      assert (!(s2_valid && s2_from_slot) || formal_slot_state[s2_slot] == 2'd3);
      assert (!(s3_valid && s3_from_slot) || formal_slot_state[s3_slot] == 2'd3);
      assert (!(s2_valid && s2_from_slot && s3_valid && s3_from_slot) || s2_slot != s3_slot);
      assert (!candidate_valid || formal_slot_state[candidate_slot] == 2'd2);
      assert (formal_onehot == (candidate_valid ? 16'(1) << candidate_slot : '0));
      assert (!formal_ready || !formal_hold);
      assert (!formal_pending || formal_hold);
      assert (hold_valid == formal_hold);'''
checks = '''
  logic formal_reset_seen = 1'b0;
  int   formal_new;

  always_comb begin
    formal_new = int'(s3_valid && !s3_from_slot) + int'(s2_valid && !s2_from_slot) + int'(formal_hold)
                 + int'(formal_present) + int'(formal_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) formal_reset_seen <= 1'b1;
    if (formal_reset_seen && rst_n) begin
      assert (formal_slot_state[15] == 2'd0);%s
    end
  end

endmodule
''' % (invariants if args.reserve is None else '')
text = text[:text.rindex('endmodule')] + checks.lstrip('\n')
sources[pipe] = text

top = 'weever_l1d.sv'
sources[top] = replace(sources[top], '    .ready_next               (lsu_ready_next),\n',
                       '    .ready_next               (lsu_ready_next),\n    .formal_ready             (lsu_req_ready),\n', top)
sources[top] = sources[top][:sources[top].rindex('endmodule')] + '  always_comb assume (!scan_en);\n\nendmodule\n'

for file_name, text in sources.items():
    open(os.path.join(work, 'rtl', file_name), 'w').write(text)

# the macros are black boxes, so their outputs are free
files = [os.path.basename(path) for path in design['files']]
macros = [os.path.join(root, 'tb/models/%s.sv' % macro) for macro in design['macros']]
mode = 'mode prove\ndepth 2' if args.reserve is None else 'mode bmc\ndepth 34'
engine = 'smtbmc yices' if args.reserve is None else 'abc bmc3'
job = '''[options]
%s

[engines]
%s

[script]
%s
read_slang --top %s --single-unit --timescale 1ns/1ps --ignore-timing %s
prep -top %s
cutpoint -blackbox
setundef -undriven -anyseq

[files]
%s
%s
''' % (mode, engine, '\n'.join('read_verilog -sv -lib %s' % os.path.basename(m) for m in macros), design['top'],
       ' '.join(files), design['top'], '\n'.join(macros), '\n'.join(os.path.join(work, 'rtl', f) for f in files))
open(os.path.join(work, 'slot_bound.sby'), 'w').write(job)

log = os.path.join(work, 'sby.log')
with open(log, 'w') as out:
    status = subprocess.run(['sby', '-f', 'slot_bound.sby'], cwd=work, stdout=out, stderr=subprocess.STDOUT).returncode
summary = [line.rstrip() for line in open(log) if 'summary:' in line or 'DONE' in line]
print('\n'.join(summary[-4:]))
if status == 0:
    print('slot bound: PASS, %s' % ('slot 15 is never taken' if args.reserve is None else 'no trace takes slot 15'))
elif args.reserve is not None and status == 2:
    print('slot bound: FAIL, a trace takes slot 15, see %s' % log)
else:
    print('slot bound: FAIL, see %s' % log)
sys.exit(status)
