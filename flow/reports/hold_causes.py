#!/usr/bin/env python3
"""Sorts the endpoints that a hold repair trial found under its margin by the
kind of their worst path, and counts them with their shortfall; or sorts the
trial's new buffers by the kind of the worst path through each, with its
slack."""

import argparse
import re
import sys

SLICE_PIN = re.compile(r'^u_slice\d+/([A-Za-z_]+)')


def port_group(name):
    base = re.sub(r'\[\d+\]$', '', name)
    for prefix, group in (('rtr', 'router'), ('ls_', 'load-store'), ('bk', 'bank'), ('reg_', 'register'),
                          ('scan_', 'test'), ('pwr_', 'power'), ('req_', 'request'), ('rsp_', 'reply'),
                          ('rst_n', 'reset'), ('rrst_n', 'reset')):
        if base.startswith(prefix):
            return group
    return base


def start_kind(name):
    slice_pin = SLICE_PIN.match(name)
    if slice_pin:
        return 'slice output ' + port_group(slice_pin.group(1))
    if '/' not in name:
        return 'input port ' + port_group(name)
    if name.startswith('u_translation.u_segment_ram.u_ram/'):
        return 'SRAM'
    return 'register'


def end_kind(name):
    slice_pin = SLICE_PIN.match(name)
    if slice_pin:
        return 'slice input ' + port_group(slice_pin.group(1))
    if '/' not in name:
        return 'output port ' + port_group(name)
    if name.startswith('u_translation.u_segment_ram.u_ram/'):
        return 'SRAM'
    pin = name.rsplit('/', 1)[1]
    if pin == 'SI':
        return 'register scan input'
    if pin in ('ENA', 'SE'):
        return 'clock gate or scan enable'
    return 'register data'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--endpoints', help='endpoints.tsv of a hold trial: slack, start, end')
    parser.add_argument('--buffers', help='buffers.tsv of a hold trial: buffer, cell, slack, start, end')
    parser.add_argument('--margin', type=float, required=True)
    args = parser.parse_args()
    if bool(args.endpoints) == bool(args.buffers):
        sys.exit('give either --endpoints or --buffers')
    if args.buffers:
        return buffers(args.buffers)

    rows = {}
    total = 0
    with open(args.endpoints) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['slack', 'start', 'end']:
            sys.exit('unexpected header in %s' % args.endpoints)
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit('unparsed line in %s: %r' % (args.endpoints, line))
            slack = float(fields[0])
            if slack > args.margin + 0.005:
                sys.exit('endpoint over the margin in %s: %r' % (args.endpoints, line))
            key = (start_kind(fields[1]), end_kind(fields[2]))
            entry = rows.setdefault(key, [0, 0, 0.0, 0.0])
            entry[0] += 1
            if slack < 0:
                entry[1] += 1
                entry[3] += -slack
            entry[2] += args.margin - slack
            total += 1
    if not total:
        sys.exit('no endpoint under the margin in %s' % args.endpoints)

    print('%-34s %-26s %9s %9s %12s %12s' % ('Start', 'End', 'Under', 'Negative', 'To margin', 'To zero'))
    for key, (count, negative, deficit, below_zero) in sorted(rows.items(), key=lambda item: -item[1][2]):
        print('%-34s %-26s %9d %9d %12.0f %12.0f' % (key[0], key[1], count, negative, deficit, below_zero))
    print('%-34s %-26s %9d %9d %12.0f %12.0f' % ('all', '', total, sum(r[1] for r in rows.values()),
                                                 sum(r[2] for r in rows.values()),
                                                 sum(r[3] for r in rows.values())))


def buffers(path):
    slacks = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['buffer', 'cell', 'slack', 'start', 'end']:
            sys.exit('unexpected header in %s' % path)
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit('unparsed line in %s: %r' % (path, line))
            key = (start_kind(fields[3]), end_kind(fields[4]))
            slacks.setdefault(key, []).append(float(fields[2]))
    if not slacks:
        sys.exit('no buffer in %s' % path)
    print('%-34s %-26s %8s %10s %10s' % ('Start', 'End', 'Buffers', 'Median', 'Tenth'))
    every = []
    for key, values in sorted(slacks.items(), key=lambda item: -len(item[1])):
        values.sort()
        every += values
        print('%-34s %-26s %8d %10.1f %10.1f' % (key[0], key[1], len(values), values[len(values) // 2],
                                                 values[len(values) // 10]))
    every.sort()
    print('%-34s %-26s %8d %10.1f %10.1f' % ('all', '', len(every), every[len(every) // 2], every[len(every) // 10]))


if __name__ == '__main__':
    sys.exit(main())
