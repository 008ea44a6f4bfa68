#!/usr/bin/env python3
"""Lists the registers whose data differ in an eqcheck report of the release's
netlist against the patched one. Fails unless the answer was 'not equivalent'
with every compare point compared and the list of differences whole, and
unless each difference is a register's data input.

usage: changed_registers.py STATUS_FILE REPORT_JSON
"""
import json
import sys

status = open(sys.argv[1]).read().strip()
report = json.load(open(sys.argv[2]))
if status != '1' or report.get('verdict') != 'NOT-EQUIVALENT':
    sys.exit(f'changed_registers: eqcheck answered {status} ({report.get("verdict")}), not 1 (not equivalent)')
comparison = report['comparison']
undecided = report.get('diagnosis', {}).get('undecided', 0)
if comparison['differences_truncated'] or undecided or \
        comparison['compare_points_compared'] != comparison['compare_points_comparable']:
    sys.exit(f'changed_registers: the comparison left points out ({undecided} undecided)')
registers = []
for difference in comparison['differences']:
    golden = difference['golden']
    if difference['candidate'] != golden or not golden.endswith(':data'):
        sys.exit(f'changed_registers: a difference that is no register data input: {golden}')
    registers.append(golden[:-len(':data')])
if not registers:
    sys.exit('changed_registers: no differences listed')
print('\n'.join(sorted(set(registers))))
