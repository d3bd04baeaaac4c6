"""Bit-exact reference model of the novella-knn engine."""
