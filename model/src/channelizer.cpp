// Bit-exact model of the polyphase channelizer
#include "channelizer.h"

namespace akebia {
namespace {

#include "../../rtl/chan/chan_tables.inc"

constexpr uint64_t index_mask = (uint64_t(1) << 48) - 1;

// arithmetic shift right by bits, rounding half away from zero
inline int64_t round_shift(int64_t value, int bits)
{
    return (value + (int64_t(1) << (bits - 1)) - (value < 0 ? 1 : 0)) >> bits;
}

inline int32_t round_half(int32_t value)
{
    return (value + (value >= 0)) >> 1;
}

inline int32_t saturate17(int64_t value)
{
    const int64_t limit = (1 << 17) - 1;
    return int32_t(value > limit ? limit : value < -limit ? -limit : value);
}

// One radix-2 stage on a stream of 256, blocks of 2 * delay. The second type
// multiplies the later operand by -j in the odd blocks.
template <int delay, bool rotate>
void butterfly(int32_t *re, int32_t *im)
{
    for (int block = 0; block < 256; block += 2 * delay) {
        int32_t *ar = re + block, *ai = im + block;
        int32_t *br = re + block + delay, *bi = im + block + delay;
        if (rotate && ((block / (2 * delay)) & 1)) {
            for (int n = 0; n < delay; ++n) {
                const int32_t xr = ar[n], xi = ai[n], yr = bi[n], yi = -br[n];
                ar[n] = round_half(xr + yr);
                ai[n] = round_half(xi + yi);
                br[n] = round_half(xr - yr);
                bi[n] = round_half(xi - yi);
            }
        } else {
            for (int n = 0; n < delay; ++n) {
                const int32_t xr = ar[n], xi = ai[n], yr = br[n], yi = bi[n];
                ar[n] = round_half(xr + yr);
                ai[n] = round_half(xi + yi);
                br[n] = round_half(xr - yr);
                bi[n] = round_half(xi - yi);
            }
        }
    }
}

// The first quarter of every block has a factor of exactly one and is skipped.
void twiddle(int32_t *re, int32_t *im, const int32_t (*table)[2], int size)
{
    for (int n = 0; n < 256; ++n) {
        const int position = n & (size - 1);
        if (position < size / 4)
            continue;
        const int64_t wr = table[position][0], wi = table[position][1];
        const int64_t xr = re[n], xi = im[n];
        re[n] = saturate17(round_shift(xr * wr - xi * wi, 16));
        im[n] = saturate17(round_shift(xr * wi + xi * wr, 16));
    }
}

struct BitReverse {
    uint8_t table[256];
    BitReverse()
    {
        for (int n = 0; n < 256; ++n) {
            int r = 0;
            for (int b = 0; b < 8; ++b)
                r |= ((n >> b) & 1) << (7 - b);
            table[n] = uint8_t(r);
        }
    }
};

const BitReverse bit_reverse;

// prototype by tap and branch: taps[t][p] = h[((p + 128) mod 256) + 256 t]
struct BranchTaps {
    int32_t taps[8][256];
    BranchTaps()
    {
        for (int t = 0; t < 8; ++t)
            for (int p = 0; p < 256; ++p) {
                const int n = ((p + 128) & 255) + 256 * t;
                taps[t][p] = chan_coeff[n < 1024 ? n : 2047 - n];
            }
    }
};

const BranchTaps branch_taps;

}  // namespace

Channelizer::Channelizer() { reset(); }

void Channelizer::reset()
{
    have_last_ = false;
    aligned_ = false;
    run_blocks_ = 0;
    frames_.clear();
}

int Channelizer::coefficient(int n)
{
    return chan_coeff[n < 1024 ? n : 2047 - n];
}

void Channelizer::push(int i, int q, uint64_t index, unsigned epoch)
{
    index &= index_mask;
    epoch &= 0xff;
    const bool restart = !have_last_ || index != ((last_index_ + 1) & index_mask) || epoch != last_epoch_;
    have_last_ = true;
    last_index_ = index;
    last_epoch_ = epoch;

    if (restart) {
        aligned_ = false;
        run_blocks_ = 0;
    }
    const unsigned offset = index % hop;
    if (offset == 0)
        aligned_ = true;
    if (!aligned_)
        return;

    hist_i_[index % taps] = int16_t(i);
    hist_q_[index % taps] = int16_t(q);
    if (offset == hop - 1) {
        if (run_blocks_ < 16)
            ++run_blocks_;
        if (run_blocks_ == 16)
            emit(index / hop, epoch);
    }
}

void Channelizer::fft(const int *in_re, const int *in_im, int *out_re, int *out_im)
{
    int32_t re[256], im[256];
    for (int n = 0; n < 256; ++n) {
        re[n] = in_re[n];
        im[n] = in_im[n];
    }

    butterfly<128, false>(re, im);
    butterfly<64, true>(re, im);
    twiddle(re, im, chan_twiddle256, 256);
    butterfly<32, false>(re, im);
    butterfly<16, true>(re, im);
    twiddle(re, im, chan_twiddle64, 64);
    butterfly<8, false>(re, im);
    butterfly<4, true>(re, im);
    twiddle(re, im, chan_twiddle16, 16);
    butterfly<2, false>(re, im);
    butterfly<1, true>(re, im);

    for (int s = 0; s < 256; ++s) {
        out_re[bit_reverse.table[s]] = re[s];
        out_im[bit_reverse.table[s]] = im[s];
    }
}

void Channelizer::emit(uint64_t frame, unsigned epoch)
{
    // Branch p sums the taps at offsets j + 256 t from the oldest sample, with
    // j = p + 128, so that the frame sign is (-1)^(k m).
    // Branches 0 to 127 read offsets 128 to 255 and branches 128 to 255 read
    // offsets 0 to 127, so each tap is two runs of 128 history slots.
    const unsigned oldest = unsigned(frame * hop + hop - 1 - (taps - 1));
    int32_t acc_re[256] = {}, acc_im[256] = {};
    for (int t = 0; t < 8; ++t) {
        const int32_t *h = branch_taps.taps[t];
        for (int half = 0; half < 2; ++half) {
            const unsigned start = (oldest + 256 * t + (half ? 0 : 128)) & (taps - 1);
            const int16_t *xi = &hist_i_[start], *xq = &hist_q_[start];
            const int32_t *hh = h + 128 * half;
            int32_t *ar = acc_re + 128 * half, *ai = acc_im + 128 * half;
            for (int x = 0; x < 128; ++x) {
                ar[x] += hh[x] * xi[x];
                ai[x] += hh[x] * xq[x];
            }
        }
    }
    int branch_re[256], branch_im[256];
    for (int p = 0; p < 256; ++p) {
        branch_re[p] = int(round_shift(acc_re[p], 11));
        branch_im[p] = int(round_shift(acc_im[p], 11));
    }

    ChannelizerFrame out;
    out.frame = frame;
    out.epoch = epoch;
    fft(branch_re, branch_im, out.i.data(), out.q.data());
    if (frame & 1) {
        for (int k = 1; k < 256; k += 2) {
            out.i[k] = -out.i[k];
            out.q[k] = -out.q[k];
        }
    }
    frames_.push_back(out);
}

bool Channelizer::pop(ChannelizerFrame &frame)
{
    if (frames_.empty())
        return false;
    frame = frames_.front();
    frames_.pop_front();
    return true;
}

}  // namespace akebia
