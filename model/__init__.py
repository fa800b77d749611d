"""Bit-exact reference model of the Winograd convolution engine."""
