// Requantizer (inline in its header)
#include "dsp_requantizer.h"
