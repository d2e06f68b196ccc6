# gabardine-md build and test targets

include mk/*.mk
