#!/usr/bin/env python3
"""Design JSON of a patched copy: design_copy.py DESIGN_JSON COPY_FOLDER > COPY_JSON"""

import json
import os
import sys

source, folder = sys.argv[1:3]
design = json.load(open(source))


def in_copy(path):
    copied = os.path.join(folder, path)
    if not os.path.exists(copied):
        sys.exit('design_copy: %s has no copy in %s' % (path, folder))
    return copied


design['files'] = [in_copy(path) for path in design['files']]
bench = design['bench']
bench['files'] = [in_copy(path) for path in bench['files']]
bench['data'] = [in_copy(path) for path in bench['data']]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write('\n')
