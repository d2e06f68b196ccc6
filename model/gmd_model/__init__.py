# Replay engine reference model
