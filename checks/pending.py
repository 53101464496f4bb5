# =============================================================================
# pending.py : project-own keys listed in signoff/pending
# =============================================================================
import os


def project_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ":" not in words[0]:
                keys.add(words[0])
    return keys
