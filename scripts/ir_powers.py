#!/usr/bin/env python3
# ==========================================================================
# ir_powers.py : instance powers for ir_estimate.tcl
# ==========================================================================
# ir_powers.py build/signoff/fbwc_ingress/power/instances.tsv OUT_DIR fakeregfile_64x64=0.8
import collections
import csv
import os
import re
import sys

# Clock cells run every cycle, so they get means of their own.
CLOCK_NAME = re.compile(r'^(clk|clock_|macro_clock|delaybuf)')

# Masters that the planned tree brings and the source run lacks, scaled
# from the nearest clock cell it has
CLOCK_GUESSES = {
    'BUFx24_ASAP7_75t_L': ('BUFx12_ASAP7_75t_L', 2.0),
    'ICGx5_ASAP7_75t_L': ('BUFx8_ASAP7_75t_L', 2.0),
}


def main():
    source, out_dir = sys.argv[1], sys.argv[2]
    extra = {}
    for item in sys.argv[3:]:
        master, milliwatts = item.split('=')
        extra[master] = float(milliwatts) * 1e-3

    counts = {'data': collections.Counter(), 'clock': collections.Counter()}
    sums = {'data': collections.Counter(), 'clock': collections.Counter()}
    os.makedirs(out_dir, exist_ok=True)
    with open(source) as stream, open(os.path.join(out_dir, 'instances.txt'), 'w') as out:
        rows = csv.reader(stream, delimiter='\t')
        next(rows)
        for name, master, _internal, _switching, _leakage, total in rows:
            watts = float(total) + extra.get(master, 0.0)
            kind = 'clock' if CLOCK_NAME.match(name) else 'data'
            counts[kind][master] += 1
            sums[kind][master] += watts
            out.write('{%s} {%s %g}\n' % (name.replace('\\', ''), master, watts))

    means = {kind: {master: sums[kind][master] / counts[kind][master] for master in counts[kind]}
             for kind in counts}
    for master, (like, factor) in CLOCK_GUESSES.items():
        if master not in means['clock'] and like in means['clock']:
            means['clock'][master] = means['clock'][like] * factor
    for kind in means:
        with open(os.path.join(out_dir, kind + '_masters.txt'), 'w') as out:
            for master, watts in sorted(means[kind].items()):
                out.write('%s %g\n' % (master, watts))


if __name__ == '__main__':
    main()
