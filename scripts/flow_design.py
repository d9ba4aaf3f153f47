#!/usr/bin/env python3
"""Print a field of a design's JSON for make."""

import json
import sys

field, path = sys.argv[1], sys.argv[2]
value = json.load(open(path))[field]
print(" ".join(value) if isinstance(value, list) else value)
