#!/usr/bin/env python3
# Timing and power with the fill counted

import argparse
import json
import re
import sys

FIGURES = [
    r'setup_slack_(func|shift)_\w+_ns', r'hold_slack_(func|shift)_\w+_ns', r'setup_slack_ns', r'hold_slack_ns',
    r'clock_arrival_\w+_ns', r'clock_latency_ns', r'clock_skew_ns', r'port_skew_ns', r'wire_capacitance_\w+_pf',
    r'\w*power_mw',
]


class Fault(Exception):
    pass


def progress(text):
    print(f'fill-timing: {text}', file=sys.stderr, flush=True)


def read_report(path, checks):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Fault(f'{path} can not be read: {error}')
    for check in checks:
        if check not in report.get('checks', {}):
            raise Fault(f'{path} has no {check} check')
        status = report['checks'][check].get('status')
        if status != 'pass':
            raise Fault(f'{path}: {check} is {status}')
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='report.json of sign-off on the layout as built')
    parser.add_argument('--fill', required=True, help='report.json of sign-off on the copy with grounded fill')
    parser.add_argument('--checks', required=True, help='checks that both runs must have passed, comma-separated')
    arguments = parser.parse_args()

    checks = arguments.checks.split(',')
    base = read_report(arguments.base, checks)
    fill = read_report(arguments.fill, checks)
    progress(f'{arguments.fill} passed {", ".join(checks)}')

    # Pair the figures of both runs
    names = sorted(name for name in fill['figures'] if any(re.fullmatch(pattern, name) for pattern in FIGURES))
    if not names:
        raise Fault(f'{arguments.fill} gives none of the timing and power figures')
    print('| figure | without fill | with grounded fill | change |')
    print('| --- | --- | --- | --- |')
    for name in names:
        if name not in base['figures']:
            raise Fault(f'{arguments.base} has no {name}')
        before = base['figures'][name]
        after = fill['figures'][name]
        if not isinstance(before, (int, float)) or not isinstance(after, (int, float)):
            raise Fault(f'{name} is not a number in both runs')
        print(f'| {name} | {before:.4f} | {after:.4f} | {after - before:+.4f} |')
    progress(f'{len(names)} figures compared')


if __name__ == '__main__':
    try:
        main()
    except Fault as fault:
        progress(f'FAIL: {fault}')
        sys.exit(1)
