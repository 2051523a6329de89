# shared by the scripts that run in OpenROAD's Python on a database

import os
import sys

import odb


# the block of the database named by an environment variable, or the
# script's failure line
def read_block(variable, check):
    path = os.environ.get(variable, "")
    if not os.path.isfile(path):
        sys.exit(f"FAIL {check}: {variable} is '{path}', which is not a file")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"FAIL {check}: {path} holds no block")
    return path, block


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


# input pins and ports reached from a net through buffers, the scan link
# included, as the clone stage counts them
def loads(net, seen):
    if net is None or net.getId() in seen:
        return 0
    seen.add(net.getId())
    count = len(net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()):
            count += sum(loads(pin.getNet(), seen) for pin in inst.getITerms() if pin.isOutputSignal())
        else:
            count += 1
    return count
