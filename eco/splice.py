"""Puts the wiring of the routed nets of the scratch DEF into the placed DEF.

Usage: splice.py PLACED_DEF SCRATCH_DEF NET_LIST... OUTPUT_DEF

The lists are the nets that the ECO routed and the neighbours that the
router was free to move.
"""

import sys


def net_entries(path):
    """The text of each entry of the NETS section, by net name, and the
    section's place in the file's lines."""
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if current is None:
            if not text.startswith('- '):
                raise ValueError(f'{path}: unexpected line in NETS: {line[:80]}')
            current = text.split()[1]
            entries[current] = [line]
            order.append(current)
        else:
            entries[current].append(line)
        if text.endswith(';'):
            current = None
    return lines, start, end, entries, order


def main():
    placed_path, scratch_path = sys.argv[1:3]
    output_path = sys.argv[-1]
    routed = [name for path in sys.argv[3:-1] for name in open(path).read().split()]
    lines, start, end, placed, order = net_entries(placed_path)
    _, _, _, scratch, _ = net_entries(scratch_path)
    # The DEF escapes brackets in names that the list gives plainly.
    by_plain = {name.replace('\\', ''): name for name in placed}
    missing = []
    for name in routed:
        key = name if name in placed else by_plain.get(name.replace('\\', ''))
        if key is None or key not in scratch:
            missing.append(name)
            continue
        if not any('ROUTED' in line for line in scratch[key]) and len(scratch[key]) > 1:
            missing.append(name)
            continue
        placed[key] = scratch[key]
    if missing:
        raise SystemExit(f'{len(missing)} routed nets missing from the scratch DEF, e.g. {missing[:3]}')
    body = [line for name in order for line in placed[name]]
    output = lines[:start + 1] + body + lines[end:]
    open(output_path, 'w').write('\n'.join(output))
    print(f'eco1: wiring of {len(routed)} nets spliced into {output_path}')


if __name__ == '__main__':
    main()
