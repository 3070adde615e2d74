# Echo canceller reference model
