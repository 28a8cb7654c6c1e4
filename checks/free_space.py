"""Fails unless the file system of a folder has the given free space.

usage: free_space.py FOLDER GIGABYTES
"""
import os
import shutil
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: free_space.py FOLDER GIGABYTES")
        return 1
    folder, wanted = argv[1], argv[2]
    try:
        wanted = float(wanted)
    except ValueError:
        print(f"FAIL free space: '{wanted}' is not a number of gigabytes")
        return 1
    # the build folder may not exist yet in a clean checkout, so its parent is measured
    probe = os.path.realpath(folder)
    while not os.path.isdir(probe):
        parent = os.path.dirname(probe)
        if parent == probe:
            print(f"FAIL free space: no folder above {folder}")
            return 1
        probe = parent
    free = shutil.disk_usage(probe).free / 1e9
    if free < wanted:
        print(f"FAIL free space: {free:.1f} GB free at {probe}, {wanted:.1f} GB needed")
        return 1
    print(f"PASS free space: {free:.1f} GB free at {probe}, {wanted:.1f} GB needed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
