# Test collection: make the iqc_model package importable from the repository's root
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
