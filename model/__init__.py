import os

# Keep numpy's thread pools at one thread, because the model runs in at most two processes.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
