import pathlib
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_DIR))
