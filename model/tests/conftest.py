# ==============================================================================
# conftest.py : import path for the model package
# ==============================================================================

import os
import sys

# One BLAS thread, because the model's integer sums gain nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
