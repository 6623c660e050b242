# Signal routing allowed up to M8

set signal_layers M2-M8
