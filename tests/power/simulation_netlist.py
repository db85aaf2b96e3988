#!/usr/bin/env python3
"""Copy of a netlist for Verilator, with every net that shares its name with an instance renamed.

usage: simulation_netlist.py INPUT OUTPUT

Verilator refuses an instance and a net of the same name in one module. Only nets are renamed, because the power
script annotates activity on instance pins, so every instance keeps its name.
"""

import re
import sys

IDENTIFIER = r'(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)'


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    modules = re.split(r'(?m)^(?=module )', text)
    renamed = 0
    for index, module in enumerate(modules):
        instances = set(re.findall(r'(?m)^\s*[A-Za-z_]\w*\s+(%s)\s*\(' % IDENTIFIER, module))
        nets = set(re.findall(r'(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?(%s)\s*;' % IDENTIFIER, module))
        for name in sorted(instances & nets):
            if name.startswith('\\'):
                raise SystemExit("simulation netlist: escaped net %s shares an instance name" % name)
            module = re.sub(r'(?m)^(\s*wire\s+)%s(\s*;)' % re.escape(name), r'\g<1>%s_net\2' % name, module)
            module = re.sub(r'\(\s*%s\s*\)' % re.escape(name), '(%s_net)' % name, module)
            module = re.sub(r'(assign\s+)%s(\s*=)' % re.escape(name), r'\g<1>%s_net\2' % name, module)
            module = re.sub(r'(=\s*)%s(\s*;)' % re.escape(name), r'\g<1>%s_net\2' % name, module)
            renamed += 1
        modules[index] = module
    with open(sys.argv[2], 'w') as output:
        output.write(''.join(modules))
    print("simulation netlist: %d nets renamed in %s" % (renamed, sys.argv[2]))


if __name__ == '__main__':
    main()
