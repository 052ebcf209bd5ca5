#!/usr/bin/env python3
"""Nets of a changed layout against its base, from the NETS sections of two DEF files."""
import re
import sys

def nets(path):
    # name -> (sorted pins, routing text)
    s=open(path).read()
    i=s.index('\nNETS '); j=s.index('END NETS',i)
    out={}
    for blk in s[i:j].split(';\n'):
        blk=blk.strip()
        if not blk.startswith('- '): continue
        name=blk.split()[1]
        head,_,route=blk.partition('+ ROUTED')
        pins=tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)))
        out[name]=(pins,' '.join(route.split()))
    return out
a = nets(sys.argv[1])
b = nets(sys.argv[2])
pin_changed=[n for n in b if n in a and a[n][0]!=b[n][0]]
new=[n for n in b if n not in a]
gone=[n for n in a if n not in b]
wire_only=[n for n in b if n in a and a[n][0]==b[n][0] and a[n][1]!=b[n][1]]
print('nets base',len(a),'eco',len(b))
print('new nets',len(new),'removed nets',len(gone))
print('same name, pins changed',len(pin_changed), 'of them wires changed', sum(1 for n in pin_changed if a[n][1]!=b[n][1]))
print('same pins, wires changed',len(wire_only))
print('total with new or changed wires', len(new)+len(pin_changed)+len(wire_only))
