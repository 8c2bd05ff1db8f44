#include "tb_sim.h"

#include <cinttypes>

namespace tb {

std::string hex(uint64_t value, int digits)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*" PRIx64, digits, value);
    return text;
}

std::string time_text(Time t)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(t) / kUs);
    return text;
}

void Log::fail(Time now, const std::string& where, const std::string& what)
{
    ++failures_;
    if (printed_++ < limit_)
        std::printf("FAIL %s %s: %s\n", time_text(now).c_str(), where.c_str(), what.c_str());
    else if (printed_ == limit_ + 1)
        std::printf("FAIL (further failures counted, not printed)\n");
}

void Log::note(Time now, const std::string& where, const std::string& what)
{
    std::printf("     %s %s: %s\n", time_text(now).c_str(), where.c_str(), what.c_str());
}

}  // namespace tb
