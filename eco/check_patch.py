"""Compares a slice netlist written from the patched database with the
resynthesized ECO netlist: every register's next state, every output and
every clock gate's enable, over random patterns with scan off.

usage: check_patch.py NETLIST ECO_SYNTH
"""
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist_sim import Netlist, carry_over, compare, stimulus

netlist_path, eco_path = sys.argv[1:3]
netlist = Netlist(netlist_path, 'hre_slice')
eco = Netlist(eco_path, 'hre_slice')
sparse = r'.*(g[01r]_tracker\[|g[01r]_redirected|redirected_valid|/sets\[|g[01]_walk\[)'
found = set()
for seed in (31, 37):
    values = stimulus(eco, seed, sparse)
    carried = carry_over(values, eco, netlist)
    for name in ('scan_en', 'test_mode'):
        carried[netlist.resolve(name)] = 0
    found.update(compare(netlist, netlist.simulate(carried), eco, eco.simulate(values)))
points = len(eco.flops) + sum(len(bits) for bits in eco.outputs.values())
print('check_patch: %d registers and outputs compared, %d differ %s' % (points, len(found), sorted(found)[:10]))
sys.exit(1 if found else 0)
